# Wire parasitics and repair limits

# Keep the platform's layer values for the global route's estimates. On the
# 1.0 rebuild's global route, against extraction of its detailed route, they
# put signal nets of 50 to 200 um within 6% in median slew at SS and FF (p90
# 1.09 to 1.11). A least-squares fit of the layers over all nets, weighted by
# length, took M2 to 0.43 of the platform's resistance and 0.60 of its
# capacitance, to absorb the pin stubs that the estimate counts on the lowest
# layer, and then left the high fan-out nets on M2 30% short: of the 28 nets
# that extraction put over 320 ps at SS, the platform's values put 27 over
# 256 ps, the fitted ones 22 (runs/closure_1_1.rst).
source $platform_dir/setRC.tcl

# Scale the placement estimate's signal wire values, which have no route to
# follow, by what extraction of the same netlist gave against them over all
# nets: 1.30 times the resistance and 1.135 times the capacitance. Nets over
# 20 fF were still 37% short in capacitance after that, so the slew margin
# below carries the rest.
set_wire_rc -signal -resistance [expr {1.30 * 3.23151e-02}] -capacitance [expr {1.135 * 1.73323e-01}]

# Repair 20% below the kit's slew and capacitance limits, because extraction
# put long nets up to 58 ps (18% of the 320 ps limit) over the global
# route's estimate of the same wires.
set repair_slew_margin 20
set repair_cap_margin 20

# Set no fan-out limit. On the placed 1.0 netlist, where 124 nets drive over
# 64 loads and 1,084 over 24, the resizer met either limit by stringing
# buffers in series, each driving the limit's count, along the row file's
# read select and the request queue's pointer nets. SS setup after placement
# fell from +56.3 ps without a limit to -77.8 ps at 64 and -228.6 ps at 24.
# The high fan-out nets are left to the slew and capacitance margins, which
# size and buffer them by their load and wire instead of their pin count.

# Buffer wires longer than 160 um. The resizer reports (RSZ-0065) that a
# repeater closer than 162 um adds delay on these layers, and at 120 um the
# global route's repair buffered 587 nets, 495 of them top-level bus and
# port nets, on a trial of this flow.
set repair_max_wire_length 160
