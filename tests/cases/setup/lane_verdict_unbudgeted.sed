# Leave the verdict outputs without a budget
/get_ports {vrd_valid vrd_data\*}/d
