source flow/ccu_lane/setup.tcl
source flow/lib/eco.tcl

set before [rule_violations eco_rules_before]

# one buffer laid on another in the lowest row that has them, so that their pins short
set block [ord::get_db_block]
set buffers {}
foreach inst [$block getInsts] {
  if {[string match BUFx2_* [[$inst getMaster] getName]]} {
    lappend buffers $inst
  }
}
lassign [lsort -command {apply {{a b} {
  lassign [$a getLocation] ax ay
  lassign [$b getLocation] bx by
  expr {$ay != $by ? $ay - $by : $ax - $bx}
}}} $buffers] first second
$second setLocation {*}[$first getLocation]

if {![catch {check_new_violations $before eco_rules} message]} {
  error "the rule check passed a layout with overlapping buffers"
}
puts "rule check refused the overlapping buffers: $message"
