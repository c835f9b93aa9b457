# The lane's func constraints at SS with an output delay on a port that the
# netlist does not have, which the timer must report as it reads them.
# expect mdb_lane.func.ss.sdc: messages while reading
s/\[get_ports {rd_valid}\]$/[get_ports {rd_valid_renamed}]/
