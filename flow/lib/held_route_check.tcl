# The router's rule check of a saved database, in a session of its own (flow/lib/held_route.tcl): in the session of a
# detailed route the check reads the router's own copy of the design and not the database, and found nothing there.
read_db $::env(HELD_ROUTE_DB)
drt::check_drc -output_file $::env(HELD_ROUTE_REPORT)
