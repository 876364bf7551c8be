# Decap cells in the white space of the rows, before detailed routing
#
# The kit's density rules want 35% Activ and 15% GatPoly over the die, and fill may not cover a
# cell. A decap carries more Activ and GatPoly than a fill cell of its width and also feeds the
# grid, so the white space takes decaps. Placed before detailed routing, they leave Metal1 spacing
# clean. Fill cells close the gaps too narrow for a decap after routing.

set_pdnsim_net_voltage -net VDD -voltage 1.2
analyze_power_grid -net VDD

# The capacitances are weights by width, and the target is more than the rows can hold, so every
# gap that is wide enough takes a decap, nearest the drop first
insert_decap -net VDD -target_cap 1e7 -cells {sg13g2_decap_8 2 sg13g2_decap_4 1}
global_connect
check_placement
