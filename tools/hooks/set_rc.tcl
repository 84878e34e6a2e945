# Wire values for estimates

# Take the platform's layer values, then have the router's estimates foretell extraction from
# the platform's rules, so that trees and repairs are judged nearer to the routed layout.
source $::env(PLATFORM_DIR)/setRC.tcl
set_extraction_rules_file -flow $::env(PLATFORM_DIR)/rcx_patterns.rules
