# Final report preparation

# Give the M8 and M9 straps the extraction rules' resistance: the platform leaves them at zero,
# which stops the power grid analysis
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
