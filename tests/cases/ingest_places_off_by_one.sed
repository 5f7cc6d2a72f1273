s/assign room_taken = (places > 4'(record_start));/assign room_taken = (places >= 4'(record_start));/
