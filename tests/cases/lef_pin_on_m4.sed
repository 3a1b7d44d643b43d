# Move the RX valid pin from its layer to M4
/^  PIN rx_valid$/,/^  END rx_valid$/s/LAYER M[35] ;/LAYER M4 ;/
