read_db $::env(ECO_DB)

# VIA RESISTANCE
# The kit's technology LEF gives the cuts no resistance. These are the values
# that the sign-off extraction sets, so that both read the same wires.
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

# EXTRACTION
# ASAP7 has one set of extraction rules, so every corner reads this file.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $::env(ECO_SPEF)
