run,RTL commit,stage reached,setup WNS (ps),setup TNS (ps),hold WNS (ps),overflow,DRC,cells,core (um),utilization
synth-banks8,d70fd32,synthesis,,,,,,"62,513",,
synth-banks4,d70fd32,synthesis,,,,,,"71,840",,
place-1,d70fd32,global placement,-103.0,-982.8,-6.4,,,"63,921",250.5 x 200.3,52.29%
place-2,da5fa5f,global placement,+6.1,0.0,-6.3,,,"65,524",251.8 x 201.4,52.23%
