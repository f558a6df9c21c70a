# ==============================================================================
# port_register_apart.sdc : one port register on its own clock latency
# ==============================================================================
# Read after the functional constraints. The register that launches
# opd_req_ready is given a clock latency of 80 ps, which sets it apart from
# every other port register of clk, on ideal clocks and on a built tree alike.

set_clock_latency 80 [get_pins {u_hazard.opd_req_ready*/CLK}]
