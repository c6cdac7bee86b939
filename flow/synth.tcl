yosys -import

set top $::env(DESIGN_TOP)
set build $::env(BUILD_DIR)
set stdcell_lib $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib

# Pads are never logic, and the rest are the platform's own exclusions
set dont_use {
    sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2
    sg13g2_IOPadIn sg13g2_IOPadOut4mA sg13g2_IOPadOut16mA sg13g2_IOPadOut30mA
    sg13g2_IOPadTriOut4mA sg13g2_IOPadTriOut16mA sg13g2_IOPadTriOut30mA
    sg13g2_IOPadInOut4mA sg13g2_IOPadInOut16mA sg13g2_IOPadInOut30mA
    sg13g2_IOPadAnalog sg13g2_IOPadVdd sg13g2_IOPadVss sg13g2_IOPadIOVdd sg13g2_IOPadIOVss
}
set dont_use_args {}
foreach cell $dont_use {
    lappend dont_use_args -dont_use $cell
}

# Cells, pads and SRAMs as black boxes
read_liberty -overwrite -setattr liberty_cell -lib $stdcell_lib
read_liberty -overwrite -setattr liberty_cell -lib $::env(PLATFORM_DIR)/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
foreach macro $::env(SRAM_MACROS) {
    read_liberty -overwrite -setattr liberty_cell -lib $::env(SRAM_DIR)/lib/${macro}_slow_1p08V_125C.lib
}

# RTL
# An input left open in an instance is an error: Yosys would take it as a constant and
# quietly strip the logic behind it.
set slang_args [list -D SYNTHESIS --keep-hierarchy --ignore-assertions --top $top -Werror=unconnected-input-port]
foreach cell [tee -q -s result.string select -list-mod =A:liberty_cell] {
    lappend slang_args --blackboxed-module $cell
}
foreach parameter $::env(TOP_PARAMETERS) {
    lappend slang_args -G $parameter
}
read_slang {*}$slang_args {*}$::env(RTL_FILES)
setattr -unset init
hierarchy -check -top $top

# Memory wrappers kept apart
# Every BIST collar registers the same broadcast op, so a flat netlist merged
# the 14 collars' address and compare registers into one set that drove
# macros and compare logic across the die (-1.50 ns of setup, 1.38 ns of slew
# at the BIST address pins). The wrappers stay modules of their own until
# the netlist is mapped, and are flattened after that. The front end names
# each instance's module apart (sram_1p_512x64$bobbinet.u_core.u_hyst_weights).
setattr -mod -set keep_hierarchy 1 sram_*

# Channels and lanes kept apart
# The same merge took the south channel's register stage into the north one's,
# and the lanes' pipeline control into lane 0's registers, so that
# u_command_north's bank_rd drove the enables of every bank over 2.7 mm of
# repeaters (-1.107 ns at coef_bank_6 A_MEN). Each channel and lane keeps its
# registers until the netlist is mapped.
setattr -mod -set keep_hierarchy 1 command_channel* mac_lane*

# Generic synthesis, flattened
# Registers and macros keep their instance path (u_core.u_coef_bank_0.u_macro),
# which the floorplan and scan scripts rely on. ABC's gates come out as _N_.
# Booth recoding keeps the multipliers shallow, and the Kogge-Stone carry map has to
# be given to the fine pass, where $lcu cells are mapped.
synth -top $top -flatten -booth -run :fine
synth -top $top -run fine: -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
chformal -remove
delete t:\$print
renames -wire
opt -purge

# Latches and flops
techmap -map $::env(PLATFORM_DIR)/cells_latch.v
dfflibmap -liberty $stdcell_lib {*}$dont_use_args
opt
setundef -zero

# Logic mapped for delay at the core period
set core_period_ps 8333
set constraints [open $build/abc.constr w]
puts $constraints "set_driving_cell sg13g2_buf_4"
puts $constraints "set_load 6.0"
close $constraints
abc -script $::env(FLOW_DIR)/abc.script -liberty $stdcell_lib {*}$dont_use_args \
    -constr $build/abc.constr -D $core_period_ps

setattr -mod -unset keep_hierarchy sram_* command_channel* mac_lane*
flatten
splitnets
opt_clean -purge
hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
insbuf -buf sg13g2_buf_1 A X

# Reports and netlist
tee -o $build/reports/synth_check.txt check -assert -mapped
tee -o $build/reports/synth_stat.txt stat -liberty $stdcell_lib
write_verilog -noattr -noexpr -nohex -nodec $build/1_1_yosys.v
