# Floorplan cases for the two-clock multiplier design

import os

POOL = ("pool", ["pool_multiplier.", "pool_in"], [(30, 5, 40, 15)], [], [(28, 10, 60, 10)])
ADC = ("adc", ["adc_multiplier.", "adc_in"], [(5, 5, 15, 15)], [], [(2, 10, 27, 10)])

CASES = {
    "good": [POOL, ADC],
    "unmatched": [POOL, ADC, ("spare", ["no_such_unit."], [(50, 5, 55, 15)], [], [])],
    "overfilled": [("pool", POOL[1], [(30, 5, 30, 5)], [], POOL[4]), ADC],
    "shared_block": [("pool", POOL[1], POOL[2], [], [(13, 10, 14, 10)]),
                     ("adc", ADC[1], ADC[2], [], [(17, 10, 18, 10)])],
    "two_clocks": [("both", POOL[1] + ADC[1], [(5, 5, 40, 15)], [], [(2, 10, 60, 10)])],
    "unconstrained": [POOL],
}

REGIONS = CASES[os.environ.get("FLOORPLAN_CASE", "good")]
