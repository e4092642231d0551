# south pins of caladesi_iopt at top-4's positions, two of each link, with the
# fabric request and snoop groups swapped
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN caladesi_iopt ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 316224 261360 ) ;

PINS 18 ;
- request_header[0] + NET request_header[0] + DIRECTION INPUT + USE SIGNAL
  + LAYER M5 ( -12 0 ) ( 12 432 ) + FIXED ( 2460 0 ) N ;
- request_valid + NET request_valid + DIRECTION INPUT + USE SIGNAL
  + LAYER M5 ( -12 0 ) ( 12 432 ) + FIXED ( 80268 0 ) N ;
- commit_header[0] + NET commit_header[0] + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M5 ( -12 0 ) ( 12 432 ) + FIXED ( 83004 0 ) N ;
- commit_valid + NET commit_valid + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M5 ( -12 0 ) ( 12 432 ) + FIXED ( 162060 0 ) N ;
- snoop_id[0] + NET snoop_id[0] + DIRECTION INPUT + USE SIGNAL
  + LAYER M5 ( -12 0 ) ( 12 432 ) + FIXED ( 164796 0 ) N ;
- snoop_valid + NET snoop_valid + DIRECTION INPUT + USE SIGNAL
  + LAYER M5 ( -12 0 ) ( 12 432 ) + FIXED ( 196764 0 ) N ;
- fabric_line[0] + NET fabric_line[0] + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M5 ( -12 0 ) ( 12 432 ) + FIXED ( 199548 0 ) N ;
- fabric_valid + NET fabric_valid + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M5 ( -12 0 ) ( 12 432 ) + FIXED ( 230316 0 ) N ;
- snoop_response_given_up + NET snoop_response_given_up + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M5 ( -12 0 ) ( 12 432 ) + FIXED ( 233052 0 ) N ;
- snoop_response_valid + NET snoop_response_valid + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M5 ( -12 0 ) ( 12 432 ) + FIXED ( 236700 0 ) N ;
- grant_ready + NET grant_ready + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M5 ( -12 0 ) ( 12 432 ) + FIXED ( 239436 0 ) N ;
- grant_valid + NET grant_valid + DIRECTION INPUT + USE SIGNAL
  + LAYER M5 ( -12 0 ) ( 12 432 ) + FIXED ( 243660 0 ) N ;
- walk_id[0] + NET walk_id[0] + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M5 ( -12 0 ) ( 12 432 ) + FIXED ( 246444 0 ) N ;
- walk_valid + NET walk_valid + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M5 ( -12 0 ) ( 12 432 ) + FIXED ( 281436 0 ) N ;
- fill_frame[0] + NET fill_frame[0] + DIRECTION INPUT + USE SIGNAL
  + LAYER M5 ( -12 0 ) ( 12 432 ) + FIXED ( 284172 0 ) N ;
- fill_write + NET fill_write + DIRECTION INPUT + USE SIGNAL
  + LAYER M5 ( -12 0 ) ( 12 432 ) + FIXED ( 313740 0 ) N ;
- clk + NET clk + DIRECTION INPUT + USE CLOCK
  + LAYER M4 ( 0 -12 ) ( 432 12 ) + FIXED ( 0 131004 ) N ;
- rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL
  + LAYER M4 ( 0 -12 ) ( 432 12 ) + FIXED ( 0 132228 ) N ;
END PINS

NETS 18 ;
- request_header[0] ( PIN request_header[0] ) ;
- request_valid ( PIN request_valid ) ;
- commit_header[0] ( PIN commit_header[0] ) ;
- commit_valid ( PIN commit_valid ) ;
- snoop_id[0] ( PIN snoop_id[0] ) ;
- snoop_valid ( PIN snoop_valid ) ;
- fabric_line[0] ( PIN fabric_line[0] ) ;
- fabric_valid ( PIN fabric_valid ) ;
- snoop_response_given_up ( PIN snoop_response_given_up ) ;
- snoop_response_valid ( PIN snoop_response_valid ) ;
- grant_ready ( PIN grant_ready ) ;
- grant_valid ( PIN grant_valid ) ;
- walk_id[0] ( PIN walk_id[0] ) ;
- walk_valid ( PIN walk_valid ) ;
- fill_frame[0] ( PIN fill_frame[0] ) ;
- fill_write ( PIN fill_write ) ;
- clk ( PIN clk ) ;
- rst_n ( PIN rst_n ) ;
END NETS

END DESIGN
