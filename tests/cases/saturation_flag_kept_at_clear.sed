# file map_acc.sv
# tests map_forward
# The start of a clear no longer clears the map's flag.
/^    end else if (clear_begin) begin$/{
n
s/^      saturated <= 1'b0;$/      saturated <= saturated;/
}
