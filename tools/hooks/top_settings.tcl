# laypnr: no buffers against crosstalk on the nets into and over the partitions, which no
# limit of sign-off asks for; at the top's global route they came to 8,766 buffers.
set_signoff_parts -noise_cures 0
