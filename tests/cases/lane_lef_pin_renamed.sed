# The lane abstract with rd_valid under another name, so the netlist port has
# no pin shape and the abstract has a pin that the netlist lacks.
# expect mdb_lane.lef: ports without a pin shape: 1 rd_valid
# expect mdb_lane.lef: pins that the netlist lacks: 1 rd_valid_moved
s/^  PIN rd_valid$/  PIN rd_valid_moved/
s/^  END rd_valid$/  END rd_valid_moved/
