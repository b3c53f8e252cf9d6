run,design,stage reached,setup WNS (ps),setup TNS (ps),hold WNS (ps),overflow,DRC count,cell area (um2),record
grid_rail_straps,cowbell (86485 cells),floorplan (power grid failed),,,,,,,grid_rail_straps.rst
grid_macro_m8,cowbell (86485 cells),floorplan,,,,,,,grid_rail_straps.rst
rtl_place_0,cowbell (85704 cells),detailed placement,11.9,,,not routed,not routed,16265,rtl_place.rst
rtl_place_1,cowbell (85916 cells),detailed placement,-36.5,-132.9,-3.3,not routed,not routed,,rtl_place.rst
rtl_place_2,cowbell (86485 cells),detailed placement,35.0,0.0,-2.7,not routed,not routed,16336,rtl_place.rst
rtl_place_3,cowbell (87468 cells),detailed placement,6.9,0.0,6.8,not routed,not routed,16339,rtl_place.rst
channel_regions,cowbell (87031 cells),detailed placement,-138.8,-1303.5,16.7,not routed,not routed,,channel_regions.rst
rtl_place_4,cowbell (87031 cells),detailed placement,-17.1,-17.1,-2.9,not routed,not routed,,rtl_place.rst
rtl_place_5,cowbell (87031 cells),detailed placement,55.6,0.0,-2.7,not routed,not routed,16493,rtl_place.rst
rtl_place_6,cowbell (86237 cells),detailed placement,32.9,0.0,4.5,not routed,not routed,16320,rtl_place.rst
rtl_place_7,cowbell (86504 cells),detailed placement,-158.0,-211.2,4.4,not routed,not routed,16402,rtl_place.rst
link_regions,cowbell (86504 cells),detailed placement,-126.9,-1823.4,11.5,not routed,not routed,,channel_regions.rst
early_constraints_1,cowbell placed DEF,early sign-off,,,,,,,early_constraints.rst
early_constraints_2,cowbell placed DEF,early sign-off,,,,,,,early_constraints.rst
early_constraints_3,cowbell placed DEF,early sign-off (PARTIAL, all judged checks pass),,,,,,,early_constraints.rst
rtl_place_8,cowbell (85815 cells),detailed placement,67.0,0.0,9.2,not routed,not routed,16145,rtl_place.rst
