# egress queue 1 planned in slice 3
s/^egress queue 1,slice 0,north,east$/egress queue 1,slice 3,north,east/
