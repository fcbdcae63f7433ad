# Cut chain 0 between its scan input and its first flop
/^    - scan_in\[0\] ( PIN scan_in\[0\] )/s/ ( [^ ]* SI )//
