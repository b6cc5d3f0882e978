# ESTIMATES FROM THE EXTRACTION RULES
# The router's wire estimates then foretell its own extraction of the routed layout, and
# -flow keeps them when the platform's scripts set layer values again.
set_extraction_rules_file -flow $::env(PLATFORM_DIR)/rcx_patterns.rules
