# Give the clock pin a statement that the check does not read
/^  PIN clk$/a\    TAPER DEFAULT ;
