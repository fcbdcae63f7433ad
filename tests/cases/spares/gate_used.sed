# Spare gate driving a net that a second spare reads
/^NETS /,/^END NETS/s/ ( spare_003_invx1_1 A )//
/^END NETS/i\    - spare_test_used ( spare_003_nand2x1_1 Y ) ( spare_003_invx1_1 A ) + USE SIGNAL ;
