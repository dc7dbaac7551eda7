s/{|frame_dropped, frame_full}/{|frame_dropped, 1'b0}/
