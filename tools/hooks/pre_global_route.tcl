# estimates from the platform's extraction rules
# on the routed engine they put the mean clock arrival within 4 ps of extraction, where the
# plain layer values put it 27 ps late and hid hold misses at the fast corner
set_extraction_rules_file -flow $::env(PLATFORM_DIR)/rcx_patterns.rules
