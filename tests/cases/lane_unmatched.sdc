# The lane's constraints with an exception on a port name that has a typo,
# which matches nothing.
# expect match nothing or do nothing
source constraints/mdb_lane.func.sdc
set_false_path -hold -from [get_ports rd_pops]
