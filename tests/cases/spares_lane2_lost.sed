# Every spare cell and tie net of lane 2 deleted, as if the flow had left them out, and the cells
# taken out of their placement group
/^ *- spare_lane2_.*;$/d
/^ *- spare_lane2_/,/;$/d
s/ spare_lane2_[^ ;]*//g
