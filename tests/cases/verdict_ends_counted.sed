# Bad case for the scattered-entries case: a miss on lane 2 counts its stream one entry high when the stream holds entries at both ends of the miss table
s/held\[lane\] = count_at_least(owned);/held[lane] = (lane == 2 \&\& |owned[7:0] \&\& |owned[15:12]) ? {count_at_least(owned), 1'b1} : count_at_least(owned);/
