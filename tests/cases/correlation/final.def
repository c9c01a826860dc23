VERSION 5.8 ;
DESIGN correlation_case ;
END DESIGN
