# Give the RX valid pin a setup time of 900 ps, far over its budget
/^    pin("rx_valid") {$/,/^    }$/{
  /timing_type : setup_rising;/,/^      }$/{
    /values(/,/);$/s/-\{0,1\}[0-9][0-9.]*/900/g
  }
}
