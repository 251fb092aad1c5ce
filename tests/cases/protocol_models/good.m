const LIMIT: 3;
var count: 0..LIMIT;
startstate begin count := 0; end;
rule "step" count < LIMIT ==> begin count := count + 1; end;
rule "wrap" count = LIMIT ==> begin count := 0; end;
invariant "in range" count <= LIMIT;
