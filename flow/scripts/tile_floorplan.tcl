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
set pitch [expr {[[[ord::get_db] findMaster SDFHx1_ASAP7_75t_R] getWidth] + 10 * [$site getWidth]}]
set block_x0 [expr {($x0 + $x1 - 4 * $pitch) / 2}]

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
    fix $inst [expr {$block_x0 + ($entry % 4) * $pitch}] [expr {$bit * $rows / 32 + $entry / 4}]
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
