# Synthesis of a mutant for its proof, with gatesyn

# Settings from prove.sh
set top $::env(PROOF_TOP)
set out $::env(PROOF_DIR)

# Libraries, the kit's cells first so that they set the units
foreach lib $::env(PROOF_LIBS) {
    read_liberty $lib
}
read_lef $::env(PROOF_LEF)
set_thread_count $::env(PROOF_THREADS)

# Sources, without assertions, with the top's parameters of the proof's row
set parameters {}
foreach setting $::env(PROOF_PARAMETERS) {
    lappend parameters -parameter $setting
}
read_rtl -top $top -ignore_assertions {*}$parameters {*}$::env(PROOF_RTL)

# Keep every register, so that the proof pairs most of them by name
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Build
synthesize -stages $out/stages
write_netlist $out/net.v
