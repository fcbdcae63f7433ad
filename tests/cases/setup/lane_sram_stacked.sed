# Move the first SRAM onto its neighbour in the west column
/^    - u_cache\.u_sram_a\.u_macro fakeram_256x64 /s/( [0-9]* \([0-9]*\) )/( 0 \1 )/
