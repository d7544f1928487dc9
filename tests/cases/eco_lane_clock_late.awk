# every clock pin of a lane 20 ps later than measured, as if the ECO had moved the lane's insertion delay
{ print $1, $2 + 20.0 }
