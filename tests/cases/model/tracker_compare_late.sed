# Hide the entry allocated in the previous cycle from the compare
s/^  SEES_PREVIOUS_ALLOCATION: true;/  SEES_PREVIOUS_ALLOCATION: false;/
