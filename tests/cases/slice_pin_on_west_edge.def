VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN cte_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 142060 142060 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 2591 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 140710 FS DO 2591 BY 1 STEP 54 0 ;
COMPONENTS 6 ;
- u_mem0.u_ram fakeram_256x128 + FIXED ( 1080 56980 ) FN ;
- u_mem1.u_ram fakeram_256x128 + FIXED ( 31800 56980 ) FN ;
- u_mem2.u_ram fakeram_256x128 + FIXED ( 93540 56980 ) N ;
- u_mem3.u_ram fakeram_256x128 + FIXED ( 124260 56980 ) N ;
- u_tag0.u_ram fakeram7_128x64 + FIXED ( 62670 98980 ) N ;
- u_tag1.u_ram fakeram7_128x64 + FIXED ( 62670 77380 ) FN ;
END COMPONENTS
PINS 4 ;
- core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
  + LAYER M5 ( -12 0 ) ( 12 200 ) + PLACED ( 4000 0 ) N ;
- req_valid + NET req_valid + DIRECTION INPUT + USE SIGNAL
  + LAYER M5 ( -12 0 ) ( 12 200 ) + PLACED ( 30000 0 ) N ;
- busy + NET busy + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M5 ( -12 0 ) ( 12 200 ) + PLACED ( 60000 0 ) N ;
- md_req_valid + NET md_req_valid + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M4 ( -12 0 ) ( 12 200 ) + PLACED ( 0 30000 ) E ;
END PINS
NETS 4 ;
- core_clk ( PIN core_clk ) ;
- req_valid ( PIN req_valid ) ;
- busy ( PIN busy ) ;
- md_req_valid ( PIN md_req_valid ) ;
END NETS
END DESIGN
