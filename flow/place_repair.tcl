# Setup repair at placement, after the design repair and ahead of legalisation. Placement otherwise
# repairs only slew, capacitance and fanout against the library's limits, so weak drivers on long
# nets stand until the repair after the clock tree. Here the clock is still ideal and the port
# budgets count from it; hold waits for the tree.
repair_timing_helper -setup

