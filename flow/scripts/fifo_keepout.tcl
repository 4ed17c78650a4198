source [file dirname [info script]]/load.tcl

read_db $build_dir/2_floorplan.odb
set block [ord::get_db_block]

# FIFO SRAM CORNERS
# Rows stop 15 um short of a FIFO SRAM's long edges but only two sites short
# of its ends, and the 40 um blockage on its logic side covers its own rows
# alone. So the tie cells and output buffers of its end pins were placed in
# the corners beyond its west end, within 5 um of the SRAM. These blockages
# close the corners out to the row cut.
set halo_x 40.0
set halo_y 15.0
set count 0
foreach inst [$block getInsts] {
  if {![string match RM_IHPSG13_2P_256x32* [[$inst getMaster] getName]]} {
    continue
  }
  set box [$inst getBBox]
  set west [expr {[$box xMin] - [um $halo_x]}]
  odb::dbBlockage_create $block $west [expr {[$box yMin] - [um $halo_y]}] [$box xMin] [$box yMin]
  odb::dbBlockage_create $block $west [$box yMax] [$box xMin] [expr {[$box yMax] + [um $halo_y]}]
  incr count
}
if {$count != 2} {
  error "found $count FIFO SRAMs, expected 2"
}

save_stage 2_floorplan
