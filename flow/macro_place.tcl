# ==============================================================================
# macro_place.tcl: node banks, key stores and tables by the data flow
# ==============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

set core_width  [expr {double([$core dx]) / $dbu}]
set core_height [expr {double([$core dy]) / $dbu}]

# ==============================================================================
# Macros by master and instance path
# ==============================================================================

# The instances of one master, in the order of the indices in their paths
proc macros_of {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found [list [$inst getName] $inst]
    }
  }
  return [lmap entry [lsort -dictionary -index 0 $found] {lindex $entry 1}]
}

proc expect {count instances what} {
  if {[llength $instances] != $count} {
    error "macro_place: expected $count $what, found [llength $instances]"
  }
}

set banks  [macros_of fakeram7_256x256]
set stores [macros_of fakeram_256x128]
set tables [macros_of fakeram7_256x32]
expect 8 $banks  "node banks"
expect 2 $stores "key stores"
expect 2 $tables "tables"

set table_names  [lmap table $tables {$table getName}]
set result_table [lsearch -all -inline -nocase -regexp $table_names result]
set start_table  [lsearch -all -inline -nocase -regexp $table_names {start|setup|key_path}]
expect 1 $result_table "result table"
expect 1 $start_table  "start-node table"
set result_table [$block findInst $result_table]
set start_table  [$block findInst $start_table]

# ==============================================================================
# Grid
# ==============================================================================

# A macro's lower-left corner goes on a whole site in x and a whole row in y,
# and in y it also keeps the pins on the M4 tracks. Rows and tracks meet every
# 2.16 um from the core origin. Orientations mirrored in x count their pins
# from the top edge, which puts them 1.08 um off that grid.
set site_width 0.054
set track_grid 2.16

proc place {inst x y orientation} {
  upvar core core dbu dbu core_width core_width core_height core_height
  upvar site_width site_width track_grid track_grid

  set master [$inst getMaster]
  set width  [expr {double([$master getWidth]) / $dbu}]
  set height [expr {double([$master getHeight]) / $dbu}]
  set offset [expr {$orientation in {MX R180} ? $track_grid / 2 : 0}]

  set x [expr {min(max($x, 0), $core_width - $width)}]
  set x [expr {round($x / $site_width) * $site_width}]
  set y [expr {round(($y - $offset) / $track_grid) * $track_grid + $offset}]
  if {$y < 0} {
    set y [expr {$y + $track_grid}]
  } elseif {$y + $height > $core_height} {
    set y [expr {$y - $track_grid}]
  }

  place_macro -macro_name [$inst getName] -orientation $orientation -exact \
    -location [list [expr {double([$core xMin]) / $dbu + $x}] [expr {double([$core yMin]) / $dbu + $y}]]
  $inst setPlacementStatus FIRM
}

# ==============================================================================
# Layout
# ==============================================================================

proc size_of {inst} {
  upvar dbu dbu
  set master [$inst getMaster]
  return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}

lassign [size_of [lindex $banks 0]]  bank_width  bank_height
lassign [size_of [lindex $stores 0]] store_width store_height
lassign [size_of $start_table]       table_width table_height

# Each pair of banks faces one pin channel, which holds the address mux, the
# slot select and the output register of both banks.
set channel      16.2
set pair_width   [expr {2 * $bank_width + $channel}]

# The pairs stand either side of the core centre. The gap between them takes
# the south pins and the update unit, and the allocator sits at its band centre.
set centre_gap   36.18
set west_pair_x  [expr {$core_width / 2 - $centre_gap / 2 - $pair_width}]
set east_pair_x  [expr {$core_width / 2 + $centre_gap / 2}]

# The key builder takes a column along the west edge, and the result unit
# one along the east edge.
set builder_width 25.92
set result_width  25.92

set north_y [expr {$core_height - $bank_height}]
set band_y  [expr {$core_height / 2 - $table_height / 2}]

# ==============================================================================
# Placement
# ==============================================================================

# Node banks stand R0 and MY in the north row and MX and R180 in the south
# row, so that each pair's pins meet in its channel and rd_out, the first
# 40 um of the pin edge, faces the band. Banks 0 to 3 form the north row from
# west to east, and 4 to 7 the south row.
foreach pair_x [list $west_pair_x $east_pair_x $west_pair_x $east_pair_x] \
        row {north north south south} \
        {west east} $banks {
  set east_x [expr {$pair_x + $bank_width + $channel}]
  if {$row eq "north"} {
    place $west $pair_x $north_y MY
    place $east $east_x $north_y R0
  } else {
    place $west $pair_x 0 R180
    place $east $east_x 0 MX
  }
}

# Key stores beside the key builder and facing it, store 0 north and store 1
# south, with rd_out towards the band.
place [lindex $stores 0] $builder_width [expr {$core_height - $store_height}] R0
place [lindex $stores 1] $builder_width 0       MX

# The start-node table stands at the west end of the band, between the key
# stores and the west pairs, facing walk setup. The result table stands at the
# east end, facing the result unit.
set start_x  [expr {($builder_width + $store_width + $west_pair_x - $table_width) / 2}]
set result_x [expr {$core_width - $result_width - $table_width}]
place $start_table  $start_x  $band_y R0
place $result_table $result_x $band_y MY

# ==============================================================================
# Pin channels
# ==============================================================================

# The write-data bits cross each channel straight from pin to pin and need no
# cells there, so a soft blockage keeps unrelated logic out of that stretch,
# while the read and address ends stay open for the slot select, the output
# register and the address mux. The detailed placer ignores soft blockages,
# so repair buffers can still land there. (A partial blockage would do as
# well for the global placer, but the detailed placer takes it as a hard one
# and cannot legalize the channel's own cells.)
proc pin_span {inst pattern} {
  set low  inf
  set high -inf
  foreach iterm [$inst getITerms] {
    if {[string match $pattern [[$iterm getMTerm] getName]]} {
      set box  [$iterm getBBox]
      set low  [expr {min($low, [$box yMin])}]
      set high [expr {max($high, [$box yMax])}]
    }
  }
  return [list [expr {int($low)}] [expr {int($high)}]]
}

foreach {west east} $banks {
  lassign [pin_span $west {wd_in\[*}] bottom top
  set blockage [odb::dbBlockage_create $block [[$west getBBox] xMax] $bottom \
                  [[$east getBBox] xMin] $top]
  $blockage setSoft
}
