# EXTRACTION AS AT SIGN-OFF
# The routed database alone, with the technology's own via resistances and
# the platform's extraction rules. The flow's load script also sets the
# estimation layers' RC, and extraction in such a session gave other wire
# loads than sign-off's: 0.371 pF against 0.415 pF on one matcher net
# (runs record, repair after routing). This session therefore reads nothing
# but the database.
read_db $::env(PDW_ECO_DB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(PDW_ECO_SPEF)

# CORNERS
# Sign-off takes the slow corner's capacitance 12% above this extraction and
# the fast corner's 12% below, through the SPEF's capacitance unit. Without
# that, this extraction read -0.547 ns where sign-off read -1.208 ns on the
# same route (runs record, repair after routing). The typical corner keeps
# the unit of 1, in a copy of its own for the readers that name a corner.
set base [file rootname $::env(PDW_ECO_SPEF)]
foreach {corner unit} {slow 1.12 fast 0.88 typ 1} {
  exec sed "s/^\\*C_UNIT 1 PF\$/*C_UNIT $unit PF/" $::env(PDW_ECO_SPEF) > ${base}_$corner.spef
  if {[exec head -20 ${base}_$corner.spef | grep -c "^\\*C_UNIT $unit PF"] != 1} {
    utl::error FLW 987 "The $corner SPEF did not get its capacitance unit."
  }
}
