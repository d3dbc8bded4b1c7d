yosys -import

set json $::env(FLOW_JSON)
set rtl $::env(FLOW_RTL)
set defines {}
foreach name $::env(FLOW_DEFINES) {
    lappend defines -D $name
}
set build {}
foreach setting $::env(FLOW_BUILD) {
    lappend build -G $setting
}

# READ
# The ECP5 cell library goes to read_slang as a library file, because primitives that Yosys
# already knows as blackboxes reach slang without their parameters.
set cells [file join [file dirname [exec which yosys]] .. share yosys ecp5 cells_bb.v]
# A name unknown in a port connection would become a one-bit implicit net with only a warning,
# so that warning is an error, and an undriven net stops the run before synthesis.
read_slang -Werror=implicit-net {*}$defines {*}$build --top tpc_top -v $cells -v flow/dp16kd_blackbox.sv {*}$rtl
hierarchy -check -top tpc_top
check -assert

# SYNTHESIZE
synth_ecp5 -top tpc_top -nowidelut -json $json
tee -q -o $::env(FLOW_STAT) stat
