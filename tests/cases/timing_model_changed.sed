# Setup and hold of child_in_data[255] set to 100 ps at the smallest slews
/^    pin("child_in_data\[255\]") {$/,/^    pin(/s/^ values("[-0-9.]*,/ values("100,/
