# The lane's constraints with the budget of one output lost, as when a port
# is added without one: rd_valid is left an untimed endpoint.
# expect endpoints or registers untimed
source constraints/mdb_lane.func.sdc
unset_output_delay -clock hclk [get_ports rd_valid]
