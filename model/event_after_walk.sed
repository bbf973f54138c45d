# Queue the event when the walk ends and ignore a resume that arrives during the walk
s/^  EVENT_AFTER_WALK: false;/  EVENT_AFTER_WALK: true;/
s/^  RESUME_HELD: true;/  RESUME_HELD: false;/
