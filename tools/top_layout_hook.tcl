# Top layout hook

# Have estimates follow the extraction rules
# Placement and global-route estimates then foretell the extracted wires.
# Without this the router's estimates took the tree 150 ps later than its
# extraction did, and hold was repaired at the wrong ends.
set_extraction_rules_file $::env(PLATFORM_DIR)/rcx_patterns.rules
