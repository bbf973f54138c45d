# Ignore a resume that arrives during the release walk
s/^  RESUME_HELD: true;/  RESUME_HELD: false;/
