# Router settings for the top, from its clock tree stage on

# The repair buffers every net that runs over a slice against switching
# neighbours, which no limit asks for. On the top's global routes that took
# 6,546 buffers and left setup 400 ps short, so those cures are off. The
# database keeps the setting for the later stages.
set_signoff_parts -noise_cures 0
