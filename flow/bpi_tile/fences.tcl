# Unit fences

proc unit_cells {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {![llength $found]} {
    error "no cells match $pattern"
  }
  return $found
}

proc cells_area {insts} {
  set area 0.0
  foreach inst $insts {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  }
  return $area
}

proc fence {name insts left bottom right top} {
  set block [ord::get_db_block]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region $left $bottom $right $top
  set group [odb::dbGroup_create $region $name]
  foreach inst $insts {
    $group addInst $inst
  }
  set micron [[[ord::get_db] getTech] getDbUnitsPerMicron]
  puts [format "fence %s: %d cells in %.2f x %.2f um at (%.2f, %.2f)" $name [llength $insts] \
    [expr {double($right - $left) / $micron}] [expr {double($top - $bottom) / $micron}] \
    [expr {double($left) / $micron}] [expr {double($bottom) / $micron}]]
}

set block [ord::get_db_block]
set core [$block getCoreArea]
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]

set logic {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE"} {
    lappend logic $inst
  }
}
set fma0 [unit_cells u_fma0.*]
set fma1 [unit_cells u_fma1.*]
set regfile [unit_cells u_regfile.*]

# Pipe 0 takes a band across the bottom and pipe 1 one across the top. They
# are packed more densely than the band between them, where the read
# network needs the most wire and did not route at the tile's mean density.
set pipe_density [expr {$env(PIPE_UTILIZATION) / 100.0}]
set fma0_top [expr {[$core yMin] + round([cells_area $fma0] / $pipe_density / [$core dx] / $row_height) * $row_height}]
set fma1_bottom [expr {[$core yMax] - round([cells_area $fma1] / $pipe_density / [$core dx] / $row_height) * $row_height}]
fence fma0 $fma0 [$core xMin] [$core yMin] [$core xMax] $fma0_top
fence fma1 $fma1 [$core xMin] $fma1_bottom [$core xMax] [$core yMax]

# The register file stands in the middle band, touching both pipes, at
# that band's density.
set middle_area [expr {[$core dx] * double($fma1_bottom - $fma0_top)}]
set density [expr {([cells_area $logic] - [cells_area $fma0] - [cells_area $fma1]) / $middle_area}]
puts [format "middle band density %.1f%%" [expr {100 * $density}]]
set width [expr {round([cells_area $regfile] / $density / ($fma1_bottom - $fma0_top) / $site_width) * $site_width}]
set left [expr {[$core xMin] + round(([$core dx] * $env(REGFILE_CENTRE) - $width / 2.0) / $site_width) * $site_width}]
fence regfile $regfile $left $fma0_top [expr {$left + $width}] $fma1_bottom
