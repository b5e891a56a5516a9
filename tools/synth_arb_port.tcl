# Synthesis of arb_port

set platform $::env(PLATFORM_DIR)
set out $::env(PORT_BUILD)
set_thread_count $::env(PORT_THREADS)

# Read the SS libraries of every Vt, the register files last
set nldm $platform/lib/NLDM
set libraries {}
foreach vt {RVT LVT SLVT} {
  lappend libraries $nldm/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
  foreach group {AO INVBUF OA SIMPLE} {
    lappend libraries {*}[glob $nldm/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib.gz]
  }
}
lappend libraries $nldm/fakeregfile_64x64.lib $nldm/fakeregfile_32x46.lib
read_liberty {*}$libraries

# Bar cells that scan or the layout can't take
# DFFHQx4 has no scan twin, and the scan cells and clock gates come only from the RTL and the swap.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* SDF* DFFASRHQN* FAx1_*}

# Keep every register of the RTL under its own name and polarity
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}

# Read the RTL with the design's defines, and the constraints
set defines {}
foreach define $::env(PORT_DEFINES) {
  lappend defines -define $define
  puts "synth_arb_port: define $define"
}
read_rtl -top arb_port -ignore_assertions {*}$defines {*}$::env(PORT_RTL)
read_sdc -read_dir /opt/signoff $::env(PORT_SDC)

# Build
# A higher price on leakage holds SLVT under its share of the cells.
set_layout_estimate -figures {leak_price 0.3}
synthesize -stages $out/synth_stages
report_results

# SLVT share of the logic cells
set logic [llength [get_cells -filter "ref_name !~ fakeregfile*" *]]
set slvt [llength [get_cells -filter "ref_name =~ *_SL" *]]
puts [format "vt: %d of %d cells SLVT (%.1f%%, limit 28%%)" $slvt $logic [expr {100.0 * $slvt / $logic}]]
if {$slvt > 0.28 * $logic} {
  puts "ERROR: SLVT share above 28%"
  exit 1
}
report_cell_usage -flat > $out/reports/synth_cells.txt
report_checks -path_count 20 > $out/reports/synth_checks.txt
report_estimate -path_count 4 > $out/reports/synth_estimate.txt
write_netlist $out/1_synth.v.tmp
