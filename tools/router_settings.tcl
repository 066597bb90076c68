# The router's repair also buffers nets against switching neighbours. No limit asks for
# it, and at the top it added about 60 buffers at placement, so it is turned off.
set_signoff_parts -noise_cures 0
