source flow/load.tcl

# CORE SIZE
# Standard cells and macros fill CORE_UTILIZATION percent of the core, and the
# outline (die) is ASPECT_RATIO times as wide as tall. The core height is a
# multiple of 2.16 um (whole rows and M4 tracks) and its width a multiple of
# 0.432 um (whole sites and M5 tracks).
set cell_area 0.0
set macro_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

set grid 2.16
set margin $::env(CORE_MARGIN)
set aspect $::env(ASPECT_RATIO)
set core_area [expr {($cell_area + $macro_area) * 100.0 / $::env(CORE_UTILIZATION)}]
set linear [expr {2.0 * $margin * ($aspect - 1.0)}]
set core_height [expr {(-$linear + sqrt($linear * $linear + 4.0 * $aspect * $core_area)) / (2.0 * $aspect)}]
set core_height [expr {round($core_height / $grid) * $grid}]
set core_width [expr {round(($aspect * ($core_height + 2.0 * $margin) - 2.0 * $margin) / 0.432) * 0.432}]
set die_width [expr {$core_width + 2.0 * $margin}]
set die_height [expr {$core_height + 2.0 * $margin}]

puts [format "floorplan: cells %.1f um2, macros %.1f um2, core %.2f x %.2f um, die %.2f x %.2f um, utilization %.1f%%, aspect %.3f" \
  $cell_area $macro_area $core_width $core_height $die_width $die_height \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}] [expr {$die_width / $die_height}]]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

write_db $::env(STAGE_DIR)/init.odb
