# ============================================================================
# pdn.tcl : top grid, M8 and M9 over the partitions
# ============================================================================

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Spine rails and straps
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 0.300
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513

# Die-wide straps
# The M7 straps straddle the monitor corridor, which is the M7 obstruction
# that reaches the south edge, so that none is cut there.
set block [ord::get_db_block]
set m7_pitch 10.0
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if { [[$box getTechLayer] getName] == "M7" && [$box yMin] == 0 } {
    set centre [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set m7_offset [format %.3f [expr {fmod($centre + $m7_pitch / 4, $m7_pitch / 2)}]]
  }
}
if { ![info exists m7_offset] } {
  utl::error FLW 974 "no monitor corridor on M7"
}
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing [expr {$m7_pitch / 2 - 0.544}] \
  -pitch $m7_pitch -offset $m7_offset

# M8 and M9 carry no signals, so their straps stand every 10 um a rail. At
# 20 um the M7 runs between M8 straps were up to 10 um long, and at about
# 0.8 ohm a square they took most of the drop at the ID FIFO register file.
add_pdn_stripe -grid top -layer M8 -width 1.6   -spacing 3.4   -pitch 10.0 -offset 4.0
add_pdn_stripe -grid top -layer M9 -width 1.6   -spacing 3.4   -pitch 10.0 -offset 4.0

# Vias
# The V6 and V8 cuts are spread to the deck's spacing, which pdngen's
# default arrays break.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.08
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Partitions
define_pdn_grid -name partition -macro -cells gbdt_partition -voltage_domains CORE
add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch 0.08

# SRAMs
define_pdn_grid -name sram -macro -cells {fakeram7_64x256} \
  -voltage_domains CORE -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid sram -layers {M4 M5}

# ID FIFO register file
# The register file is 8.4 um wide, so the spine's M5 straps cross it once a
# rail, and its 1 mW came up through a single via column. It gets its own M5
# straps, and M7 straps of both rails, since the spine's M7 pair straddles
# its west edge and left VDD to run up to 8 um along M6.
define_pdn_grid -name regfile -macro -cells {fakeregfile_64x64} \
  -voltage_domains CORE -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe  -grid regfile -layer M5 -width 0.12  -spacing 0.072 -pitch 2.16 -offset 0.3
add_pdn_stripe  -grid regfile -layer M7 -width 0.544 -spacing 0.706 -pitch 2.5  -offset 0.3
add_pdn_connect -grid regfile -layers {M4 M5}
add_pdn_connect -grid regfile -layers {M5 M6}
add_pdn_connect -grid regfile -layers {M6 M7} -cut_pitch 0.08
add_pdn_connect -grid regfile -layers {M7 M8}
