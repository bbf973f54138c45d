# Let a packet start only when its last fragment is in the ring
s/^  EARLY_ELIGIBLE: true;/  EARLY_ELIGIBLE: false;/
