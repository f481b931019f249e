# faults that scripts/check_floorplan.py must reject: data bank 3 flipped to FS,
# req_valid on the east edge, and a VDD strap on M8
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN texel_cache ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 254934 162000 ) ;

COMPONENTS 20 ;
    - u_data_array.g_bank\[7\].u_ram.u_macro fakeram_256x128 + FIXED ( 236054 69120 ) N ;
    - u_data_array.g_bank\[6\].u_ram.u_macro fakeram_256x128 + FIXED ( 199368 69120 ) FN ;
    - u_data_array.g_bank\[5\].u_ram.u_macro fakeram_256x128 + FIXED ( 180630 69120 ) N ;
    - u_data_array.g_bank\[4\].u_ram.u_macro fakeram_256x128 + FIXED ( 143964 69120 ) FN ;
    - u_data_array.g_bank\[3\].u_ram.u_macro fakeram_256x128 + FIXED ( 125226 69120 ) FS ;
    - u_data_array.g_bank\[2\].u_ram.u_macro fakeram_256x128 + FIXED ( 88560 69120 ) FN ;
    - u_data_array.g_bank\[1\].u_ram.u_macro fakeram_256x128 + FIXED ( 69822 69120 ) N ;
    - u_data_array.g_bank\[0\].u_ram.u_macro fakeram_256x128 + FIXED ( 33156 69120 ) FN ;
    - u_tag_lookup.g_bank\[0\].g_pair\[0\].u_ram.u_macro fakeram_32x46 + FIXED ( 33210 19440 ) FN ;
    - u_tag_lookup.g_bank\[0\].g_pair\[1\].u_ram.u_macro fakeram_32x46 + FIXED ( 33210 34560 ) FN ;
    - u_tag_lookup.g_bank\[1\].g_pair\[0\].u_ram.u_macro fakeram_32x46 + FIXED ( 43632 19440 ) N ;
    - u_tag_lookup.g_bank\[1\].g_pair\[1\].u_ram.u_macro fakeram_32x46 + FIXED ( 43632 34560 ) N ;
    - u_tag_lookup.g_bank\[2\].g_pair\[0\].u_ram.u_macro fakeram_32x46 + FIXED ( 51732 19440 ) FN ;
    - u_tag_lookup.g_bank\[2\].g_pair\[1\].u_ram.u_macro fakeram_32x46 + FIXED ( 51732 34560 ) FN ;
    - u_tag_lookup.g_bank\[3\].g_pair\[0\].u_ram.u_macro fakeram_32x46 + FIXED ( 62154 19440 ) N ;
    - u_tag_lookup.g_bank\[3\].g_pair\[1\].u_ram.u_macro fakeram_32x46 + FIXED ( 62154 34560 ) N ;
    - u_probe_queue.g_lane\[0\].u_ram.u_macro fakeregfile_128x64 + FIXED ( 141696 2160 ) FN ;
    - u_probe_queue.g_lane\[1\].u_ram.u_macro fakeregfile_128x64 + FIXED ( 156546 2160 ) N ;
    - u_probe_queue.g_lane\[2\].u_ram.u_macro fakeregfile_128x64 + FIXED ( 166914 2160 ) FN ;
    - u_probe_queue.g_lane\[3\].u_ram.u_macro fakeregfile_128x64 + FIXED ( 181764 2160 ) N ;
END COMPONENTS

PINS 4 ;
    - req_valid + NET req_valid + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -96 -12 ) ( 96 12 ) + PLACED ( 254838 80028 ) N ;
    - tex_valid + NET tex_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( -96 -12 ) ( 96 12 ) + PLACED ( 254838 20028 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -96 ) ( 12 96 ) + PLACED ( 127452 96 ) N ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT + LAYER M8 ( -800 -800 ) ( 800 800 ) + FIXED ( 100000 100000 ) N ;
END PINS

SPECIALNETS 1 ;
    - VDD + USE POWER
      + ROUTED M8 1600 ( 2160 100000 ) ( 252774 100000 ) ;
END SPECIALNETS

NETS 3 ;
    - req_valid ( PIN req_valid ) + USE SIGNAL ;
    - tex_valid ( PIN tex_valid ) + USE SIGNAL ;
    - clk ( PIN clk ) + USE SIGNAL ;
END NETS

END DESIGN
