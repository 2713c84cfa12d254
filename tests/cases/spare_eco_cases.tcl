# Spare ECO cases

# Pick the case
set case $::env(SPARE_CASE)
set case_dir $::env(CASE_DIR)
set cases {eco gate_tie flop moved untaken_input untaken_output flop_scan_enable flop_chained other_tie
  list_unparsed list_missing}
if {$case ni $cases} {
  puts "spare_eco_cases: FAIL unknown case $case"
  exit 1
}

# Read the routed partition
puts "spare_eco_cases: $case from $::env(CHECK_DEF)"
set platform_dir $::env(PLATFORM_DIR)
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach lef [lsort [glob $platform_dir/lef/asap7sc7p5t_28_*_1x_220121a.lef]] {
  read_lef $lef
}
read_lef $platform_dir/lef/fakeregfile_128x64.lef
read_lef $platform_dir/lef/fakeregfile_32x46.lef
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]

# Find an instance or net by name, or stop
proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "no instance $name"
  }
  return $inst
}
proc find_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    error "no net $name"
  }
  return $net
}

# Move one pin onto another net
proc rewire {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "[$inst getName] has no pin $pin"
  }
  $iterm disconnect
  $iterm connect $net
}

# Take the three logic gates nearest cluster 05. Their outputs are the functional nets, and
# the third one's first input is the logic that a new net drives.
set nand [find_inst spare_05_NAND2x1_0]
set inverter [find_inst spare_05_INVx1_0]
set flop [find_inst spare_05_SDFHx1_0]
lassign [$nand getLocation] spare_x spare_y
set gates {}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]
      || ![regexp {^(NAND|NOR|AND|OR|AOI|OAI|XOR|XNOR)[0-9]} [[$inst getMaster] getName]]} {
    continue
  }
  set output [$inst findITerm Y]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} {
    continue
  }
  lassign [$inst getLocation] x y
  lappend gates [list [expr {abs($x - $spare_x) + abs($y - $spare_y)}] $inst]
}
lassign [lmap entry [lrange [lsort -integer -index 0 $gates] 0 2] {lindex $entry 1}] first_gate second_gate third_gate
set first_net [[$first_gate findITerm Y] getNet]
set second_net [[$second_gate findITerm Y] getNet]
set load_pin ""
foreach iterm [$third_gate getITerms] {
  if {[$iterm isInputSignal]} {
    set load_pin [[$iterm getMTerm] getName]
    break
  }
}
puts "spare_eco_cases: functional nets [$first_net getName] and [$second_net getName], load [$third_gate getName]/$load_pin"

# Take the NAND on two functional nets, or one and its own tie, into the inverter on a new net
rewire $nand A $first_net
if {$case ne "gate_tie"} {
  rewire $nand B $second_net
}
set nand_net [odb::dbNet_create $block eco_case_nand]
rewire $nand Y $nand_net
rewire $inverter A $nand_net
set inverter_net [odb::dbNet_create $block eco_case_inverter]
rewire $inverter Y $inverter_net
set taken [list $nand $inverter]

# Take the flop on the inverter, its output into the third gate, scan pins left on the low tie
if {[string match flop* $case]} {
  rewire $flop D $inverter_net
  set flop_net [odb::dbNet_create $block eco_case_flop]
  rewire $flop QN $flop_net
  rewire $third_gate $load_pin $flop_net
  lappend taken $flop
}

# Add the case's fault
switch $case {
  moved {
    set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
    set location [$nand getLocation]
    $nand setPlacementStatus PLACED
    $nand setLocation [expr {[lindex $location 0] + $site_width}] [lindex $location 1]
    $nand setPlacementStatus FIRM
    puts "spare_eco_cases: moved [$nand getName] by $site_width units"
  }
  untaken_input {
    rewire [find_inst spare_05_NOR2x1_0] A $first_net
    puts "spare_eco_cases: spare_05_NOR2x1_0/A on [$first_net getName]"
  }
  untaken_output {
    set buffer_net [odb::dbNet_create $block eco_case_buffer]
    rewire [find_inst spare_05_BUFx2_0] Y $buffer_net
    rewire $third_gate $load_pin $buffer_net
    puts "spare_eco_cases: spare_05_BUFx2_0/Y drives [$third_gate getName]/$load_pin"
  }
  flop_scan_enable {
    rewire $flop SE $first_net
    puts "spare_eco_cases: [$flop getName]/SE on [$first_net getName]"
  }
  flop_chained {
    # Stitch the flop between a chain flop and the scan input that it drives directly
    set next ""
    foreach inst [$block getInsts] {
      if {[string match spare_* [$inst getName]] || ![string match SDF* [[$inst getMaster] getName]]} {
        continue
      }
      set chain_net [[$inst findITerm QN] getNet]
      if {$chain_net eq "NULL"} {
        continue
      }
      foreach iterm [$chain_net getITerms] {
        if {[[$iterm getMTerm] getName] eq "SI"} {
          set next $iterm
        }
      }
      if {$next ne ""} {
        break
      }
    }
    if {$next eq ""} {
      error "no chain flop drives a scan input directly"
    }
    $next disconnect
    $next connect $flop_net
    rewire $flop SI $chain_net
    puts "spare_eco_cases: [$flop getName] between [$inst getName] and [[$next getInst] getName]"
  }
  other_tie {
    rewire $nand B [find_net spare_03_tie_lo]
    puts "spare_eco_cases: [$nand getName]/B on spare_03_tie_lo"
  }
}

# Write the layout, which the list cases share with the plain ECO
file mkdir $case_dir
if {![string match list_* $case]} {
  write_def $case_dir/$case.def
  puts "spare_eco_cases: wrote $case_dir/$case.def"
}

# Write the list of taken spares
set list_path $case_dir/$case.taken
file delete $list_path
if {$case ne "list_missing"} {
  set list_file [open $list_path w]
  foreach inst $taken {
    puts $list_file "[$inst getName] [[$inst getMaster] getName]"
  }
  if {$case eq "list_unparsed"} {
    puts $list_file "spare_05_XOR2x1_0"
  }
  close $list_file
  puts "spare_eco_cases: wrote $list_path, [llength $taken] spares taken"
}
