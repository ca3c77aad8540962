# Layout tool settings

# Turn off the repair buffering against crosstalk on resets and block inputs.
# No limit of the specification asks for it, and its buffers crowd the SRAM
# channels. The setting is kept in the database for the later stages.
set_signoff_parts -noise_cures 0
