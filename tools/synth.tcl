# Synthesis of iocaste_nct

# Read the command words
array set option {-threads 4}
set sources {}
while {[llength $argv] > 0} {
  set argv [lassign $argv word]
  if {[string match -* $word]} {
    set argv [lassign $argv option($word)]
  } else {
    lappend sources $word
  }
}
foreach required {-out -sdc} {
  if {![info exists option($required)]} {
    error "synth.tcl: $required is missing"
  }
}
if {[llength $sources] == 0} {
  error "synth.tcl: no sources"
}
set out $option(-out)
file mkdir $out

set_thread_count $option(-threads)

# Read the slow corner, LVT first so that flops and clock cells come from it
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT RVT SLVT} {
  read_liberty [glob $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_*.lib]
  foreach group {INVBUF SIMPLE AO OA} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz]
  }
}
foreach macro {fakeram_256x128 fakeram7_64x256 fakeregfile_128x64} {
  read_liberty $lib_dir/$macro.lib
}

# Bar cells without a scan twin and the small drives that the placer avoids
# DFFASRHQN stays usable because the reset synchronizers need it and it is never scanned.
set_dont_use {
  *x1p*_ASAP7* *xp*_ASAP7*
  DFFHQx4_* DFFLQ* DFFLQN* DHLx* DLLx* SDF* ICGx*DC_*
  DFF*_ASAP7_75t_R DFF*_ASAP7_75t_SL ICG*_ASAP7_75t_R ICG*_ASAP7_75t_SL
}

set_design_rules -same_polarity

# Keep every register so that the sign-off RTL check can follow it
set_register_policy keep
set_keep_registers

# Keep the top-level units apart for per-unit counts
set_keep_hierarchy nct_link nct_event_fifo nct_core nct_apb_regs nct_acc_target

read_rtl -top iocaste_nct {*}$sources
read_sdc -read_dir /opt/signoff $option(-sdc)

# Gate the clocks of register groups of 16 bits or more, which replaces their
# hold multiplexers; smaller groups keep the multiplexer, to hold down the
# number of gated branches that the clock trees must balance.
set_clock_gating -cells ICGx1_ASAP7_75t_L -min_bits 16

synthesize -stages $out/stages

report_results > $out/results.txt
report_cell_usage > $out/cell_usage.txt
report_checks -group_count 5 > $out/checks.txt
write_netlist -flat -paths $out/iocaste_nct.v
write_reference -findings $out/reference.findings $out/reference.v
