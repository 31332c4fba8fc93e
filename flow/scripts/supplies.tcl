# cells added by port buffering and timing-driven placement need their supplies
global_connect
