s/^        frame_full <= 1'b0;/        frame_full <= frame_full;/
