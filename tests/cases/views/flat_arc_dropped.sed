/^hold a fall /d
