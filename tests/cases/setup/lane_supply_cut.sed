# Cut the first instance off the power net
/^    - VDD ( PIN VDD )/s/ ( [^ ]* VDD )//2
