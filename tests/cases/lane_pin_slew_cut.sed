# Cut every input limit of the lane view to 1 ps, which no pin meets
s/^\( *max_transition : \)[0-9.]*;/\11.0000;/
