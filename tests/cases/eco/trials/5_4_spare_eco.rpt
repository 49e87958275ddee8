spare eco: 12 nets created, 41 pins connected, 30 nets routed again
cells added 0, moved 0, resized 0
