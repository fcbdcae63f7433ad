# Open spare gate input
/^NETS /,/^END NETS/s/ ( spare_003_nand2x1_1 A )//
