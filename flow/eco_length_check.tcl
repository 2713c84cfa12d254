# IPv4 total-length ECO

source [file join [file dirname [info script]] common.tcl]
set ::clock_tree_built 1
set base_dir $::env(ECO_BASE_DIR)
load_stage $base_dir/6_final.odb
set block [ord::get_db_block]

# Time the released layout on its own parasitics
foreach lib_corner $corners {
  read_spef {*}[expr {[llength $corners] > 1 ? [list -corner $lib_corner] : {}}] $base_dir/6_final.spef
}
read_constraints $::env(SDC_FILE)
set_propagated_clock [all_clocks]
puts [format "Timing: release layout, setup WNS %.1f ps, hold WNS %.1f ps" [sta::worst_slack -max] [sta::worst_slack -min]]

# Index the registers by their RTL names
set registers {}
foreach inst [$block getInsts] {
  if {[regexp {^(.*)\$_[A-Z0-9_]+_$} [string map {\\ {}} [$inst getName]] -> rtl_name]} {
    dict lappend registers $rtl_name $inst
  }
}

proc find_register {name} {
  global registers
  if {![dict exists $registers $name] || [llength [dict get $registers $name]] != 1} {
    error "ECO: no single register is named $name"
  }
  return [lindex [dict get $registers $name] 0]
}

proc register_net {name pin} {
  set net [[[find_register $name] findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "ECO: $name has no net on $pin"
  }
  return $net
}

# Inverted outputs of the frame fields, and the flags' register
set end_flags [find_register u_length_check.flagged_end_q]
set flagged_net [register_net u_length_check.flagged_end_q D]
set nets [dict create flagged $flagged_net \
  l3_known_n [register_net u_parser.l3_known_q QN] \
  ipv4_n [register_net u_parser.ipv4_q QN]]
for {set bit 2} {$bit < 16} {incr bit} {
  dict set nets length_n_$bit [register_net "u_parser.ip_length_q\[$bit\]" QN]
}
for {set bit 0} {$bit < 4} {incr bit} {
  dict set nets ihl_n_$bit [register_net "u_parser.ihl_q\[$bit\]" QN]
}

# The change, mapped by hand onto the spare kinds of the clusters beside the parser's
# frame registers. With a = total length [5:2], b = IHL and inverted register outputs,
# the total length is below IHL x 4 when bits [15:6] are zero and a < b. The compare
# runs from bit 0 up: each bit is less where it differs and b is set, and the
# differing bit's own inverted a equals b. The end-beat flags then take flagged or
# (IPv4 and short).
#   cluster  kind    output              inputs (pin order)
set mapping {
  03 XNOR2x1 equal_1            {length_n_3 ihl_n_1}
  03 NOR2x1  less_1             {equal_1 ihl_n_1}
  03 XOR2x1  differ_0           {length_n_2 ihl_n_0}
  03 AND2x2  less_0             {differ_0 length_n_2}
  03 AOI21x1 below_1_n          {equal_1 less_0 less_1}
  02 XOR2x1  differ_2           {length_n_4 ihl_n_2}
  02 NAND2x1 less_2_n           {differ_2 length_n_4}
  02 OAI21x1 below_2            {differ_2 below_1_n less_2_n}
  02 XNOR2x1 equal_3            {length_n_5 ihl_n_3}
  02 NOR2x1  less_3             {equal_3 ihl_n_3}
  02 AOI21x1 below_n            {equal_3 below_2 less_3}
  02 NAND3x1 high_0_n           {length_n_6 length_n_7 length_n_8}
  03 NAND3x1 high_1_n           {length_n_9 length_n_10 length_n_11}
  03 AND3x1  high_2             {length_n_12 length_n_13 length_n_14}
  03 NAND2x1 high_3_n           {high_2 length_n_15}
  02 OR3x1   high_n             {high_0_n high_1_n high_3_n}
  05 OR3x1   short_n            {l3_known_n ipv4_n below_n}
  03 INVx1   flagged_n          {flagged}
  03 OAI21x1 flagged_end        {high_n short_n flagged_n}
}

set input_pins {INV {A} NAND2 {A B} NOR2 {A B} AND2 {A B} XOR2 {A B} XNOR2 {A B} NAND3 {A B C} AND3 {A B C}
  OR3 {A B C} AOI21 {A1 A2 B} OAI21 {A1 A2 B}}

# Make the new nets
set new_nets {}
foreach {cluster kind output inputs} $mapping {
  set net [odb::dbNet_create $block eco_$output]
  dict set nets $output $net
  lappend new_nets $net
}

# Take each spare: the first of its kind in the cluster that is still free
set taken {}
set tie_nets {}
set tapped {}
set end_x [[$end_flags getBBox] xCenter]
set end_y [[$end_flags getBBox] yCenter]
foreach {cluster kind output inputs} $mapping {
  set spare ""
  for {set index 0} {$index < 2} {incr index} {
    set candidate [$block findInst ${spare_prefix}${cluster}_${kind}_$index]
    if {$candidate ne "NULL" && [lsearch -exact $taken $candidate] < 0} {
      set spare $candidate
      break
    }
  }
  if {$spare eq ""} {
    error "ECO: no free $kind in spare cluster $cluster"
  }
  lappend taken $spare
  $spare setDoNotTouch 0

  # Move the inputs from the ties onto their nets
  set pins [dict get $input_pins [regsub {x[0-9]+$} $kind {}]]
  if {[llength $pins] != [llength $inputs]} {
    error "ECO: $kind has [llength $pins] inputs, the mapping gives [llength $inputs]"
  }
  foreach pin $pins input $inputs {
    set iterm [$spare findITerm $pin]
    set tie [$iterm getNet]
    if {$tie ne "NULL"} {
      $tie setDoNotTouch 0
      dict set tie_nets [$tie getName] $tie
      $iterm disconnect
    }
    set net [dict get $nets $input]
    $iterm connect $net
    if {$net ni $new_nets} {
      dict set tapped [$net getName] $net
    }
  }
  [$spare findITerm Y] connect [dict get $nets $output]
  set box [$spare getBBox]
  puts [format "ECO: %-26s %-8s eco_%-13s %.1f um from the flags register" [$spare getName] $kind $output \
    [microns [expr {abs([$box xCenter] - $end_x) + abs([$box yCenter] - $end_y)}]]]
}

# Feed the flags register from the new gate
[$end_flags findITerm D] disconnect
[$end_flags findITerm D] connect [dict get $nets flagged_end]

# Keep repairs off the spares and their ties again
foreach spare $taken {
  $spare setDoNotTouch 1
}
dict for {name tie} $tie_nets {
  $tie setDoNotTouch 1
}
puts "ECO: [llength $taken] spares taken, [llength $new_nets] nets made, [dict size $tapped] nets tapped,\
 [dict size $tie_nets] tie nets changed, 1 register input moved"

# List the taken spares and the nets whose wiring changes, with the pins of each net: old
# ones keep their wiring, new ones are routed as branches from the nearest old pin
set list_file [open $results_dir/taken_spares.txt w]
foreach spare $taken {
  puts $list_file "[$spare getName] [[$spare getMaster] getName]"
}
close $list_file
set trimmed [dict merge $tie_nets [dict create [$flagged_net getName] $flagged_net]]
set net_file [open $results_dir/eco_nets.txt w]
foreach net [concat $new_nets [dict values [dict merge $tapped $trimmed]]] {
  set kind [expr {$net in $new_nets ? "new" : [dict exists $trimmed [$net getName]] ? "trimmed" : "tapped"}]
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    set pin_state [expr {[$iterm getInst] in $taken || [$iterm getInst] eq $end_flags || $kind eq "new" ? "new" : "old"}]
    puts $net_file [list [$net getName] $kind [[$iterm getInst] getName] [[$iterm getMTerm] getName] $pin_state \
      [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
close $net_file

# Save the edited netlist on the release's wiring, which the next steps trim and add to
write_db $results_dir/7_eco_edit.odb
write_def $results_dir/7_eco_edit.def
