# CROSSTALK CURES
# Off, because no limit asks for them and their buffers crowd the routing. The database keeps both
# settings, so every later stage runs with them.
set_signoff_parts -noise_cures 0

# PORT BUFFERS
# Every port keeps its own buffer, which sign-off asks for. Repairs that time the scan inputs would
# otherwise take out buffers that earn no slack.
set_opt_config -keep_port_buffers 1
