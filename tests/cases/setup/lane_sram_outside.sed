# Move the first SRAM west of the core
/^    - u_cache\.u_sram_a\.u_macro fakeram_256x64 /s/( [0-9]* \([0-9]*\) )/( -30000 \1 )/
