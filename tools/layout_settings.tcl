# Settings of the place-and-route tool's own, sourced by the layout stages once the design is read

# No buffers against crosstalk: no limit asks for them, and on large blocks they crowded the routing.
set_signoff_parts -noise_cures 0
