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

proc fence {block name members box} {
  if {![llength $members]} { utl::error FLW 903 "No cells were found for the fence $name." }
  set region [odb::dbRegion_create $block $name]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region {*}$box
  foreach inst $members { $region addInst $inst }
  set dbu [$block getDbUnitsPerMicron]
  lassign $box x0 y0 x1 y1
  utl::info FLW 904 [format "Fence %s %.2f x %.2f um at (%.2f, %.2f) for %d cells" $name \
    [expr {($x1 - $x0) / double($dbu)}] [expr {($y1 - $y0) / double($dbu)}] [expr {$x0 / double($dbu)}] \
    [expr {$y0 / double($dbu)}] [llength $members]]
}

# REGISTER FILE
# The file stands in an exclusive rectangle in the middle of the core, sized for its own cells at
# REGFILE_UTILIZATION. The multiply pipe takes the strip of PIPE_STRIP um to its west and the add
# pipe the strip to its east, so that both sit against the file's operand flops.
set members [module_cells $block u_regfile]
set area 0.0
foreach inst $members {
  set master [$inst getMaster]
  set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}

set core [$block getCoreArea]
set site [[lindex [$block getRows] 0] getSite]
set row_pair [expr {2 * [$site getHeight]}]
set width [expr {[$core dx] - 2 * round($::env(PIPE_STRIP) * $dbu)}]
set width [expr {$width / [$site getWidth] * [$site getWidth]}]
set height [expr {$area / ($::env(REGFILE_UTILIZATION) / 100.0) * $dbu * $dbu / $width}]
set height [expr {int(ceil($height / $row_pair)) * $row_pair}]
set x0 [expr {(([$core xMin] + [$core xMax] - $width) / 2) / [$site getWidth] * [$site getWidth]}]
set y0 [expr {(([$core yMin] + [$core yMax] - $height) / 2) / $row_pair * $row_pair}]

set x1 [expr {$x0 + $width}]
set y1 [expr {$y0 + $height}]
fence $block regfile $members [list $x0 $y0 $x1 $y1]

# PIPES
fence $block fmul [module_cells $block u_fmul] [list [$core xMin] $y0 $x0 $y1]
fence $block fadd [module_cells $block u_fadd] [list $x1 $y0 [$core xMax] $y1]
