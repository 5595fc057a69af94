# the hold gate passes every edge
/u_hold_gate (/,/);/s/\.enable     (port_valid | reset_open),/.enable     (1'b1),/
