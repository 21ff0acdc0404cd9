# Deliberately bad placement: the buffer of hwdata[18] is moved 300 um east of
# its pin, which the input net check must reject.
set block [ord::get_db_block]
set net [[$block findBTerm "hwdata\[18\]"] getNet]
foreach iterm [$net getITerms] {
  set buffer [$iterm getInst]
  lassign [$buffer getLocation] x y
  $buffer setLocation [expr {$x + 300 * [$block getDbUnitsPerMicron]}] $y
}
