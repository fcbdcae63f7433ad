# Turn the lane's largest decap cells into buffers, which count toward utilization
/^ *- [^ ]* DECAPx10_ASAP7_75t_R /s/DECAPx10_ASAP7_75t_R/BUFx12_ASAP7_75t_R/
