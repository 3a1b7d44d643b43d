# Swap the names of two neighbouring RX pins, so that the pins leave the pin order
s/^\(  \(PIN\|END\) rx_data\)\[0\]$/\1[swap]/
s/^\(  \(PIN\|END\) rx_data\)\[1\]$/\1[0]/
s/^\(  \(PIN\|END\) rx_data\)\[swap\]$/\1[1]/
