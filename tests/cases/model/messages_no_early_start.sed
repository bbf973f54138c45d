# Let a packet start only when its last fragment has issued, with the ring at its reserves
s/^  EARLY_ELIGIBLE: true;/  EARLY_ELIGIBLE: false;/
s/^  RING: 3;/  RING: 2;/
