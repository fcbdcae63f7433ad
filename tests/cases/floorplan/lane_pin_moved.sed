# Move the clock pin from the inner edge to the outer edge
/^    - clk + NET clk /,/PLACED\|FIXED/s/\(PLACED\|FIXED\) ( \([0-9]*\) [0-9]* )/\1 ( \2 0 )/
