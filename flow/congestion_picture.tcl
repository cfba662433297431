foreach lef $::env(PICTURE_LEFS) {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# CONGESTION MARKERS
# Each gcell edge over its adjusted capacity at the end of global routing.
set block [ord::get_db_block]
set markers [odb::dbMarkerCategory_fromTR [$block getChip] congestion $::env(PICTURE_REPORT)]
puts "congestion picture: [$markers getMarkerCount] markers"
gui::select_marker_category $markers
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/StdCells/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false

set box [$block getDieArea]
save_image -area [list 0 0 [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]] -width 2000 $::env(PICTURE_FILE)
exit
