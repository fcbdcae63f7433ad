# Budget a port that the lane does not have
s/get_ports {ring_in_valid ring_in_data\*}/get_ports {ring_in_valid ring_in_data* ring_in_ready}/
