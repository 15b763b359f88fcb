source [file join [file dirname [info script]] scan_swap.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Cells of one module, by the path that flat names keep with escaped separators.
proc module_cells {block module} {
  lmap inst [$block getInsts] {
    if {![string match $module/* [string map {\\ {}} [$inst getName]]]} continue
    set inst
  }
}

proc fence {block name members box type} {
  if {![llength $members]} { utl::error FLW 903 "No cells were found for the fence $name." }
  set region [odb::dbRegion_create $block $name]
  $region setRegionType $type
  odb::dbBox_create $region {*}$box
  foreach inst $members { $region addInst $inst }
  set dbu [$block getDbUnitsPerMicron]
  lassign $box x0 y0 x1 y1
  utl::info FLW 904 [format "Fence %s %.2f x %.2f um at (%.2f, %.2f) for %d cells" $name \
    [expr {($x1 - $x0) / double($dbu)}] [expr {($y1 - $y0) / double($dbu)}] [expr {$x0 / double($dbu)}] \
    [expr {$y0 / double($dbu)}] [llength $members]]
  return $region
}

# REGISTER FILE
# The file stands in an exclusive rectangle in the middle of the core, sized for its own cells at
# REGFILE_UTILIZATION. The multiply pipe takes the strip of MUL_STRIP um to its west and the add
# pipe the strip of ADD_STRIP um to its east, so that both sit against the file's operand flops.
set members [module_cells $block u_regfile]
set area 0.0
foreach inst $members {
  set master [$inst getMaster]
  set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}

set core [$block getCoreArea]
set site [[lindex [$block getRows] 0] getSite]
set row_pair [expr {2 * [$site getHeight]}]
set x0 [expr {([$core xMin] + round($::env(MUL_STRIP) * $dbu)) / [$site getWidth] * [$site getWidth]}]
set x1 [expr {([$core xMax] - round($::env(ADD_STRIP) * $dbu)) / [$site getWidth] * [$site getWidth]}]
set width [expr {$x1 - $x0}]
set height [expr {$area / ($::env(REGFILE_UTILIZATION) / 100.0) * $dbu * $dbu / $width}]

# Every bit slice below needs six rows for its 24 entries in four columns, however few cells the
# file's logic takes.
set height [expr {max($height, 32 * 6 * [$site getHeight])}]
set height [expr {int(ceil($height / $row_pair)) * $row_pair}]
set y0 [expr {(([$core yMin] + [$core yMax] - $height) / 2) / $row_pair * $row_pair}]
set y1 [expr {$y0 + $height}]
set regions [dict create]
dict set regions u_regfile [fence $block regfile $members [list $x0 $y0 $x1 $y1] EXCLUSIVE]

# PIPES
dict set regions u_fmul [fence $block fmul [module_cells $block u_fmul] [list [$core xMin] $y0 $x0 $y1] EXCLUSIVE]
dict set regions u_fadd [fence $block fadd [module_cells $block u_fadd] [list $x1 $y0 [$core xMax] $y1] EXCLUSIVE]

# ITERATIVE UNIT
# The unit stands south-east of the file, beside the sequencer that starts it and below the port 5
# register on the file's east edge. Left free, its logic settled south of the fences and its result
# register north of them, so that its last cycle crossed the file twice.
# Its fence is sized for its own cells at ITERATIVE_UTILIZATION, and the sequencer takes the rest of
# the band, so that the sequencer's placement padding fits.
set iterative [module_cells $block u_fiter]
set iterative_area 0.0
foreach inst $iterative {
  set master [$inst getMaster]
  set iterative_area [expr {$iterative_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
set iterative_width [expr {$iterative_area / ($::env(ITERATIVE_UTILIZATION) / 100.0) * $dbu * $dbu / ($y0 - [$core yMin])}]
set x_iterative [expr {int([$core xMax] - $iterative_width) / [$site getWidth] * [$site getWidth]}]
dict set regions u_fiter [fence $block fiter $iterative [list $x_iterative [$core yMin] [$core xMax] $y0] EXCLUSIVE]

# GLUE
# Synthesis optimizes across module borders and leaves some of the joining cells at the top level,
# where no fence lets them in. A top-level cell that serves only one fenced unit, or a unit and the
# file, joins that unit's fence, so that the add pipe's result no longer detours north of the fences.
set joined 0
foreach inst [$block getInsts] {
  if {[string first / [$inst getName]] >= 0 || [[$inst getMaster] isSequential]} continue
  set touched {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    if {[llength [$net getBTerms]]} { lappend touched port }
    foreach other [$net getITerms] {
      set path [string map {\\ {}} [[$other getInst] getName]]
      if {[string first / $path] > 0} { lappend touched [lindex [split $path /] 0] }
    }
  }
  set touched [lsort -unique $touched]
  set units [lsearch -all -inline -not $touched u_regfile]
  if {$units eq {} && $touched eq {u_regfile}} { set units u_regfile }
  if {[llength $units] != 1 || ![dict exists $regions $units]} continue
  [dict get $regions $units] addInst $inst
  incr joined
}
utl::info FLW 908 "$joined top-level cells joined the fences of the units they serve."

# BIT SLICES
# Every bit of the file owns a horizontal slice of the fence, bit 0 to the south, and its flops are
# fixed there. The bit's 24 entries stand as a block of four columns in the middle of the slice,
# the multiply operand flops on the west edge and the add operand flops and the port 5 register on
# the east edge, so that the read muxes of the bit lie between them. Left to the placer, each bit
# gathers somewhere in the fence while its operand flops follow the pipes, and read nets reach
# 45 um. The columns stand ten sites apart: five left the global router short of horizontal tracks
# along the block.
set rows [expr {($y1 - $y0) / [$site getHeight]}]
set flop_width [[[ord::get_db] findMaster SDFHx1_ASAP7_75t_R] getWidth]
set pitch [expr {$flop_width + 10 * [$site getWidth]}]

# WRITE SIDE
# The read multiplexers of all five ports stand east of the columns and the write logic west of
# them. The strip west of the columns is sized for the write logic alone at the placer's density.
# With more room there, read multiplexer leaves moved in while their roots stayed east, and their
# nets crossed the first column where its flops close M2 (tile_grt_1).
set read_cone [dict create]
set pending {}
foreach inst $members {
  if {[regexp {^u_regfile/(mul_a|mul_b|add_a|add_b|read_data)\[} [string map {\\ {}} [$inst getName]]]} {
    lappend pending [$inst findITerm D]
  }
}
while {[llength $pending]} {
  set pending [lassign $pending iterm]
  set net [$iterm getNet]
  if {$net eq "NULL"} continue
  foreach driver_term [$net getITerms] {
    set driver [$driver_term getInst]
    if {![$driver_term isOutputSignal] || [dict exists $read_cone $driver]} continue
    if {[$driver getRegion] ne [dict get $regions u_regfile] || [[$driver getMaster] isSequential]} continue
    dict set read_cone $driver 1
    foreach input [$driver getITerms] {
      if {[$input isInputSignal]} { lappend pending $input }
    }
  }
}

set write_area 0
foreach inst [[dict get $regions u_regfile] getRegionInsts] {
  if {[dict exists $read_cone $inst]} continue
  if {[regexp {^u_regfile/(entry|add_a|add_b|read_data)\[} [string map {\\ {}} [$inst getName]]]} continue
  set master [$inst getMaster]
  set write_area [expr {$write_area + [$master getWidth] * [$master getHeight]}]
}
set write_width [expr {round($write_area / $::env(PLACE_DENSITY) / ($y1 - $y0))}]

# STRAP CHANNEL
# An M5 strap pair takes M4 tracks with its via stacks, and over an entry column the flops
# already close M2, so a column under a pair ran over in global routing. The second and third
# columns therefore stand apart by a pair and a clearance on each side, and the power grid puts a
# pair in that channel. At the strap pitch the neighbouring pairs then also clear the outer
# columns by more than the clearance.
set strap_width [expr {round($::env(M5_STRAP_WIDTH) * $dbu)}]
set pair_width [expr {2 * $strap_width + round($::env(M5_STRAP_SPACING) * $dbu)}]
set clearance [expr {round($::env(REGFILE_STRAP_CLEARANCE) * $dbu)}]
set channel [expr {int(ceil(($pair_width + 2.0 * $clearance) / [$site getWidth])) * [$site getWidth]}]
set block_width [expr {4 * $flop_width + 2 * ($pitch - $flop_width) + $channel}]
set block_x0 [expr {min($x0 + $write_width, $x1 - $block_width) / [$site getWidth] * [$site getWidth]}]
set channel_x0 [expr {$block_x0 + $pitch + $flop_width}]
set column_x [list $block_x0 [expr {$block_x0 + $pitch}] [expr {$channel_x0 + $channel}] \
  [expr {$channel_x0 + $channel + $pitch}]]

# The channel is kept free of cells, so that the pair's gcells keep their M2 for the nets that
# cross it and the write logic finds no room outside its strip.
odb::dbBlockage_create $block $channel_x0 $y0 [expr {$channel_x0 + $channel}] $y1
utl::info FLW 909 [format "Entry columns at x = %s um, after %.1f um2 of write logic, with a %.3f um strap channel." \
  [join [lmap x $column_x {format %.3f [expr {$x / double($dbu)}]}] ", "] \
  [expr {$write_area / double($dbu * $dbu)}] [expr {$channel / double($dbu)}]]

proc fix {inst x row} {
  upvar site site y0 y0 core core
  set x [expr {$x / [$site getWidth] * [$site getWidth]}]
  set y [expr {$y0 + $row * [$site getHeight]}]
  $inst setOrient [expr {(($y - [$core yMin]) / [$site getHeight]) % 2 ? "MX" : "R0"}]
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
}

set fixed 0
foreach inst $members {
  set name [string map {\\ {}} [$inst getName]]
  if {[regexp {^u_regfile/entry\[(\d+)\]} $name -> index]} {
    # The file's entries are one packed register, 32 bits an entry.
    set entry [expr {$index / 32}]
    set bit [expr {$index % 32}]
    fix $inst [lindex $column_x [expr {$entry % 4}]] [expr {$bit * $rows / 32 + $entry / 4}]
  } elseif {[regexp {^u_regfile/(mul_a|mul_b|add_a|add_b|read_data)\[(\d+)\]} $name -> port bit]} {
    set x [expr {[string match mul_* $port] ? $x0 : $x1 - [[$inst getMaster] getWidth]}]
    set offset [expr {$port eq "read_data" ? 2 : [lsearch {mul_a mul_b add_a add_b} $port] % 2}]
    fix $inst $x [expr {$bit * $rows / 32 + $offset}]
  } else {
    continue
  }
  incr fixed
}
utl::info FLW 907 "Fixed $fixed register-file flops in 32 bit slices."
