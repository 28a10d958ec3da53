# Floorplan geometry shared by the macro and pin scripts

# Macro sizes (um)
set ::plan_macro_width 685.49
set ::plan_short_height 219.77
set ::plan_tall_height 385.37

# Bands, south to north (um)
set ::plan_lane_band 230.0
set ::plan_row_band 220.0
set ::plan_spine_band 190.0
set ::plan_tall_band 390.0
set ::plan_row_gap 20.0
set ::plan_north_band 200.0

set ::plan_halo 10.0
set ::plan_channel 150.0
set ::plan_row_height 3.78
set ::plan_site_width 0.48

proc plan_snap { value grid origin } {
  return [expr { $origin + round(($value - $origin) / $grid) * $grid }]
}

# Column x and row y of the lower left macro corners, from the core outline
proc plan_geometry { } {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set dbu [$block getDbUnitsPerMicron]
  set core_lx [expr { [$core xMin] / double($dbu) }]
  set core_ly [expr { [$core yMin] / double($dbu) }]
  set core_ux [expr { [$core xMax] / double($dbu) }]
  set core_uy [expr { [$core yMax] / double($dbu) }]
  set core_w [expr { $core_ux - $core_lx }]
  set core_h [expr { $core_uy - $core_ly }]

  # Columns: channels of the plan, shrunk only if the core is too narrow for the halos at its edges
  set free_x [expr { $core_w - 3 * $::plan_macro_width }]
  set channel [expr { min($::plan_channel, ($free_x - 2 * $::plan_halo) / 2.0) }]
  set edge [expr { ($free_x - 2 * $channel) / 2.0 }]
  set west [plan_snap [expr { $core_lx + $edge }] $::plan_site_width 0.0]
  set middle [plan_snap [expr { $west + $::plan_macro_width + $channel }] $::plan_site_width 0.0]
  set east [plan_snap [expr { $middle + $::plan_macro_width + $channel }] $::plan_site_width 0.0]

  # Rows: the height left over the bands is split in four, one part below row 1,
  # two parts in the spine and one part in the north band
  set bands [expr { $::plan_lane_band + 2 * $::plan_row_band + $::plan_spine_band + $::plan_tall_band \
                    + $::plan_row_gap + $::plan_north_band }]
  set spare [expr { ($core_h - $bands) / 4.0 }]
  if { $spare < 0 } {
    utl::error FLW 901 "Core height [format %.1f $core_h] um is below the plan's bands of $bands um."
  }
  set row1 [plan_snap [expr { $core_ly + $::plan_lane_band + $spare }] $::plan_row_height $core_ly]
  set row2 [plan_snap [expr { $row1 + $::plan_row_band + $::plan_spine_band + 2 * $spare }] \
              $::plan_row_height $core_ly]
  set row3 [plan_snap [expr { $row2 + $::plan_tall_band + $::plan_row_gap }] $::plan_row_height $core_ly]

  return [dict create core [list $core_lx $core_ly $core_ux $core_uy] \
            west $west middle $middle east $east row1 $row1 row2 $row2 row3 $row3 \
            spine [expr { ($row1 + $::plan_short_height + $row2) / 2.0 }]]
}
