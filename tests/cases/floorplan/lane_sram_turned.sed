# Turn the first SRAM so that its pins face the west edge
/^    - u_cache\.u_sram_a\.u_macro fakeram_256x64 /s/ FN ;$/ N ;/
