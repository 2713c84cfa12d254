# Floorplan faults for the check

set platform_dir $::env(PLATFORM_DIR)
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach lef [lsort [glob $platform_dir/lef/asap7sc7p5t_28_*_1x_220121a.lef]] {
  read_lef $lef
}
read_lef $platform_dir/lef/fakeregfile_128x64.lef
read_lef $platform_dir/lef/fakeregfile_32x46.lef
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]

# Unmirror one beat buffer, so its pins face the west edge
set macro [$block findInst u_buf_hi.u_macro]
if {$macro eq "NULL"} {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} {
      set macro $inst
      break
    }
  }
}
set location [$macro getLocation]
$macro setPlacementStatus PLACED
$macro setOrient R0
$macro setLocation {*}$location
$macro setPlacementStatus FIRM

# Move one MAC pin to the north edge
set bpin [lindex [[$block findBTerm mac_valid] getBPins] 0]
set box [lindex [$bpin getBoxes] 0]
set layer [$box getTechLayer]
set x [expr {([$box xMin] + [$box xMax]) / 2}]
set height [expr {[$box yMax] - [$box yMin]}]
set top [[$block getDieArea] yMax]
odb::dbBox_destroy $box
odb::dbBox_create $bpin $layer [expr {$x - 12}] [expr {$top - $height}] [expr {$x + 12}] $top

# Break chain 0 after its first flop
set first [lindex [[[$block findBTerm {scan_in[0]}] getNet] getITerms] 0]
set flop [$first getInst]
set output [$flop findITerm QN]
foreach iterm [[$output getNet] getITerms] {
  if {[[$iterm getMTerm] getName] eq "SI"} {
    $iterm disconnect
  }
}

# Move one spare gate by one site
set spare [$block findInst spare_03_NAND2x1_0]
set location [$spare getLocation]
$spare setPlacementStatus PLACED
$spare setLocation [expr {[lindex $location 0] + 54}] [lindex $location 1]
$spare setPlacementStatus FIRM

# Put one spare flop into chain 1, behind the chain's first flop
set first [lindex [[[$block findBTerm {scan_in[1]}] getNet] getITerms] 0]
set chain_net [[[$first getInst] findITerm QN] getNet]
set spare_flop [$block findInst spare_05_SDFHx1_0]
set next {}
foreach iterm [$chain_net getITerms] {
  if {[[$iterm getMTerm] getName] eq "SI"} {
    set next $iterm
  }
}
set spare_net [odb::dbNet_create $block spare_fault_net]
$next disconnect
$next connect $spare_net
[$spare_flop findITerm QN] connect $spare_net
[$spare_flop findITerm SI] disconnect
[$spare_flop findITerm SI] connect $chain_net

write_def $::env(FAULT_DEF)
