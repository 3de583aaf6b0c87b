# Estimates priced by the extraction rules, with the router's own command
set_extraction_rules_file -flow $::env(PLATFORM_DIR)/rcx_patterns.rules
