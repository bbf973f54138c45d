# End the release walk before a lookup of the pausing queue in the pause cycle
s/^  WALK_COVERS_PAUSE_CYCLE: true;/  WALK_COVERS_PAUSE_CYCLE: false;/
