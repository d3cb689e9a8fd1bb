# repair and tie cells come without supply connections
global_connect
