# laypnr: setup and hold repair on the routed design, with its own reroute and extraction
repair_routed_timing -hold_margin $hold_repair_margin -extract_args $extraction_options
