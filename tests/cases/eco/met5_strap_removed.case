# one met5 strap of the supply grid taken out
def: \n\s+NEW met5 3200 \+ SHAPE STRIPE \( \d+ \d+ \) \( \d+ \d+ \) =>
expect: power grid VDD: 1 wires of the start lost
