/^hold a fall/d
