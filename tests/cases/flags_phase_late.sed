# Flag divider phased one edge late
s/odd_slot   <= phasing | ~odd_slot;/odd_slot   <= ~phasing \& ~odd_slot;/
