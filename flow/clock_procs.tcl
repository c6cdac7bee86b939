# Sinks split by position into groups of at most limit and at most span wide.
# Each sink is a list of an object and its x and y.
proc split_sinks {sinks limit {span 1e15}} {
    set xs {}
    set ys {}
    foreach sink $sinks {
        lappend xs [lindex $sink 1]
        lappend ys [lindex $sink 2]
    }
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set count [llength $sinks]
    if {$count <= $limit && ($count == 1 || max($width, $height) <= $span)} {
        return [list $sinks]
    }
    set axis [expr {$width >= $height ? 1 : 2}]
    set sorted [lsort -integer -index $axis $sinks]

    # Too many sinks: halves in whole groups. Too wide: cut at the widest gap.
    if {$count > $limit} {
        set groups [expr {($count + $limit - 1) / $limit}]
        set cut [expr {($groups / 2) * $limit}]
    } else {
        set cut 1
        set widest -1
        for {set index 1} {$index < $count} {incr index} {
            set gap [expr {[lindex $sorted $index $axis] - [lindex $sorted [expr {$index - 1}] $axis]}]
            if {$gap > $widest} {
                set widest $gap
                set cut $index
            }
        }
    }
    return [concat [split_sinks [lrange $sorted 0 [expr {$cut - 1}]] $limit $span] \
        [split_sinks [lrange $sorted $cut end] $limit $span]]
}
