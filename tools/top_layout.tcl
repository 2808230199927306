# ============================================================================
# top_layout.tcl  Layout tool settings of the top
# ============================================================================

# Noise cures off
# The repair buffers nets against crosstalk, which no limit asks for: on the
# top's global routes that added about 15,000 buffers in the spine, most on
# nets into or over the slices, and left overflow around the spine base.
# The setting is kept in the database.
set_signoff_parts -noise_cures 0
