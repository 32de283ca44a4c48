# Wire estimates from the extraction rules

# Estimates then foretell extraction. With the platform's layer values alone,
# the top's long clock branches read slower at global route than after
# extraction, and repair padded hold that the routed top did not need.
set_extraction_rules_file $kit/rcx_patterns.rules
