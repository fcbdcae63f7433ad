# Cut the core clock's period from 1176 to 900 ps
s/^set core_period 1176$/set core_period 900/
