# Planted fault: two spare outputs driven onto one new net
net eco_fault
connect spare_i00_inv_0 Y eco_fault
connect spare_i00_buf_0 Y eco_fault
