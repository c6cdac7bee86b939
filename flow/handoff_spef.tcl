set_thread_count $::env(THREADS)
set build $::env(BUILD_DIR)
set corner $::env(CORNER)
read_db $build/10_final.odb

# Corner RC
# The platform has one set of rules, the nominal one. As in the sign-off's
# extraction, the slow corner takes 12% more capacitance and the fast one 12%
# less, and resistance stays nominal.
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
set scale [dict get {slow_1p08V_125C 1.12 typ_1p20V_25C 1.0 fast_1p32V_m40C 0.88} $corner]
if {$scale != 1.0} {
    adjust_rc -cc_factor $scale -gndc_factor $scale
}
set spef $build/handoff/bobbinet_$corner.spef
write_spef $spef

# The date is blanked so that a rebuild of the same database gives the same file
exec sed -i {1,10s/^\*DATE .*/*DATE ""/} $spef
