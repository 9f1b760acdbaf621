# Cut layers kept clear next to these places (layer of the violation and its box in um), found by
# the rounds of eco/lock.sh on the release 1.2 top; the stage starts from them and adds any new one
M3 9.6660 46.8770 9.6840 46.8770
M3 8.9100 59.2610 8.9280 59.2610
M3 8.4420 69.6430 8.4600 69.6430
M3 15.4260 50.5900 15.4440 50.5930
M2 14.5940 53.5140 14.6110 53.5320
M3 14.2740 60.4180 14.2920 60.4210
M3 14.9940 53.0210 15.0120 53.0210
