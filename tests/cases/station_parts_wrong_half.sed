# egress queue 5 planned in the west half of its band, away from child 5's pins
s/^egress queue 5,slice 2,north,east$/egress queue 5,slice 2,north,west/
