# Tie the RX valid pin's arcs to a clock pin that the model does not have, so that it loses them
/^    pin("rx_valid") {$/,/^    }$/s/related_pin : "clk";/related_pin : "clk_lost";/
