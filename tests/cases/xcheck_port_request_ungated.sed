s/^\(  assign request = request_raised\) && .*;$/\1;/
