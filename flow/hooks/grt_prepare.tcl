# Global route preparation

# Repair setup to the global route stage's margin
set ::env(SETUP_SLACK_MARGIN) $::env(LZD_GRT_MARGIN)
