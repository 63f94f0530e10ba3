# The first plan's lane budgets: every lane-to-top path split evenly between the levels
set lane_input_share 0.50
set lane_output_share 0.50
