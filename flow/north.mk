# north revision: the tracking pins in the order of the integration notes, kept 20 um from the
# other north pins
NORTH_PIN_ORDER = flow/north_pins.csv
NORTH_PIN_CLEARANCE = 20

# drivers of the tracking outputs are sized until the slew that placement foretells at ss is
# 0.40 ns or less, 20% under the SDC's limit, because routed nets read up to 5% over that estimate
NORTH_PORT_SLEW = 0.40
