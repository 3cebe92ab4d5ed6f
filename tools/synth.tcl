set design $::env(DESIGN_NAME)
set results $::env(SYNTH_RESULTS)
set reports $::env(SYNTH_REPORTS)
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef

set_thread_count $::env(SYNTH_THREADS)

# LIBRARIES
# LVT comes first, so flops and the time unit are taken from it; macros come last.
foreach vt {LVT RVT SLVT} {
  read_liberty [list \
    $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib \
    $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz]
}
foreach macro {fakeram_256x128 fakeregfile_128x64 fakeregfile_64x64} {
  read_liberty $lib_dir/$macro.lib
}

read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x128 fakeregfile_128x64 fakeregfile_64x64} {
  read_lef $lef_dir/$macro.lef
}

# CELL CHOICE
# Flops with a Q output have no scan twin, and scan cells come only from the swap after
# the floorplan. The remaining patterns are the platform's own bars for the router.
set_dont_use {DFFHQx4_* DFFLQx4_* SDF* *x1p*_ASAP7* *xp*_ASAP7*}
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}

# REGISTERS
# Registers keep their names and stored polarity, and constant or equal ones stay, so that
# sign-off's RTL checks and the equivalence proof pair them one to one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# DESIGN
# Bits of unpacked arrays are named by first index and bit (ring[3][110]), as the sign-off
# reader names them, so the decimators' ring registers pair by name and not by matching.
read_rtl -arrays bits -top $design -parameter NUM_BANDS=$::env(NUM_BANDS) {*}$::env(SYNTH_FILES)
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# An always-enabled clock gate would otherwise be dissolved.
set_dont_touch [get_cells -hierarchical -filter {ref_name =~ ICG*}]

# BUILD
synthesize -stages $results/synth_stages

report_results > $reports/synth_results.txt
report_cell_usage > $reports/synth_stat.txt
report_estimate > $reports/synth_estimate.txt
report_checks -path_count 20 > $reports/synth_checks.txt
write_netlist $results/1_2_yosys.v
