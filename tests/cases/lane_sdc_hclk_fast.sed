# The lane's func constraints at SS with hclk 33 ps shorter. They read
# without a message but give less setup slack than the sign-off run.
# expect mdb_lane.func.ss.sdc: setup differs from sign-off
s/^create_clock -name hclk -period 833\.33[0-9]* /create_clock -name hclk -period 800.0000 /
