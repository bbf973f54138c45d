# Keep no store slot for each queue, only the shared one
s/^  STORE_RESERVE: 1;/  STORE_RESERVE: 0;/
