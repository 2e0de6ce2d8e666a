# Synthesis of one level, driven by tools.mk through the environment

set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
set_thread_count $::env(THREADS)

# Libraries, the memories last
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}
foreach lib $::env(SYNTH_MACRO_LIBS) {
  read_liberty $lib
}

# DFFHQx4 has no scan twin, the latches, negative-edge and asynchronous flops
# are outside the design rules, and the smallest cells crowd the pins. The
# clock gates stay free for the gating below.
set_dont_use {DFFHQx4_* DFFL* DFFASR* DHL* DLL* SDF* *x1p*_ASAP7* *xp*_ASAP7*}

# Sources
set boxes {}
foreach box $::env(SYNTH_BLACKBOXES) {
  lappend boxes -blackbox $box
}
read_rtl -top $top {*}$boxes {*}$::env(SYNTH_SOURCES)

# Registers stay as written, so that every flop of the RTL has its cell and
# polarity in the netlist for the register-level checks.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Clock gates from register enables, at least four bits a gate. The gate's
# SE pin is tied low here and moved to scan_en with the scan flops.
set_clock_gating -cells ICGx1_ASAP7_75t_R -min_bits 4

# Constraints of the functional mode
read_sdc -read_dir $::env(SIGNOFF_SDC_DIR) $::env(SYNTH_SDC)

synthesize -effort high -stages $::env(SYNTH_STAGES)
write_hints $::env(SYNTH_STAGES)

# Results
write_netlist $out
report_cell_usage > $::env(SYNTH_REPORTS)/cells.rpt
report_design_area > $::env(SYNTH_REPORTS)/area.rpt
report_checks -path_count 20 > $::env(SYNTH_REPORTS)/checks.rpt
report_wns > $::env(SYNTH_REPORTS)/wns.rpt
report_tns >> $::env(SYNTH_REPORTS)/wns.rpt
