# Router settings of the top

# Leave the nets into and over the lanes to the ordinary slew and load limits. The router's own cure of nets that
# neighbours may disturb buffered about 19,000 of them, which no limit asks for, and overflowed the channels.
set_signoff_parts -noise_cures 0
