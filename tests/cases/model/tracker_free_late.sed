# Free an entry from the registered count, one cycle after it reached zero
s/^  FREE_SAME_CYCLE: true;/  FREE_SAME_CYCLE: false;/
