# Cut chain 0 between its scan input and the first cell it drives
/^    - scan_in\[0\] ( PIN scan_in\[0\] )/s/ ( PIN scan_in\[0\] ) ( [^ ]* [^ ]* )/ ( PIN scan_in[0] )/
