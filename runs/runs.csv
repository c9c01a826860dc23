run,level,commit,stage reached,setup WNS ps (SS),setup TNS ps (SS),hold WNS ps,overflow,DRC count,cell area um2,cells,record
r01,cpr_partition,before f8bbc95 (partition RTL in progress),placement (ideal clocks),-123.95,-4598,n/a (ideal clocks),n/a,n/a,8673,51294,r01_partition_first_placement.rst
r02,cpr_partition,f8bbc95,placement (ideal clocks),-3.44,-3.44,n/a (ideal clocks),n/a,n/a,8582,48590,r02_partition_placement.rst
r03,cpr_top,503a468 with the fabric side before bbacadc,placement (ideal clocks),-1830.30,-3130,n/a (ideal clocks),n/a,n/a,13779,87260,r03_top_first_placement.rst
r04,cpr_partition,"f9c7592 with the Makefile's list fix",placement (ideal clocks),-39.44,-114.58,n/a (ideal clocks),n/a,n/a,,,r04_partition_dont_use.rst
r05,cpr_partition,"f9c7592 with scan registers sizable in layout",placement (ideal clocks),-26.08,-263.69,n/a (ideal clocks),n/a,n/a,,52161,r04_partition_dont_use.rst
r06,cpr_top,"f9c7592 with the top flow of cfa0484",placement (ideal clocks),18.3,0,n/a (ideal clocks),n/a,n/a,,88977,r06_top_placement.rst
