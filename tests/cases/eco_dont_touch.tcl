# Rewiring a protected spare

source [file join [file dirname [info script]] .. .. flow common.tcl]
read_db $::env(ECO_BASE_DIR)/6_final.odb
set block [ord::get_db_block]
set spare [$block findInst ${spare_prefix}02_NAND2x1_0]
set pin [$spare findITerm A]
set tie [$pin getNet]
puts "test-eco2-dont-touch: [$spare getName] dont_touch [$spare isDoNotTouch], [$tie getName] dont_touch [$tie isDoNotTouch]"

# Try the rewire with the flags set, as the spare stage left them
set probe [odb::dbNet_create $block eco_probe]
set refused [catch {$pin disconnect} message]
puts "test-eco2-dont-touch: disconnect with the flag set: [expr {$refused ? "refused, $message" : "done"}]"
if {!$refused} {
  puts "test-eco2-dont-touch: FAIL the database rewired a dont_touch spare"
  exit 1
}

# Clear the flags as the ECO stage does, rewire and set them again
$spare setDoNotTouch 0
$tie setDoNotTouch 0
$pin disconnect
$pin connect $probe
$spare setDoNotTouch 1
$tie setDoNotTouch 1
if {[[$pin getNet] getName] ne "eco_probe"} {
  puts "test-eco2-dont-touch: FAIL the rewire did not take with the flags cleared"
  exit 1
}
puts "test-eco2-dont-touch: PASS the flag stops the rewire, and clearing it lets the stage rewire"
