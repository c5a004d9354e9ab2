VERSION 5.8 ;
DESIGN rap_top ;
END DESIGN
