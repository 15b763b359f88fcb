module model_check;

  import upb_model_pkg::*;

  string ops_path;
  string nodes_path;
  int ops_file;
  int nodes_file;
  int expected_count;
  int checked;
  int errors;
  int op_checked[6];
  int op_errors[6];
  string op_names[6] = '{"add", "sub", "mul", "recip", "sqrt", "scale"};

  function automatic logic same(input logic [31:0] got, input logic [31:0] expected);
    if (fp_is_nan(got) && fp_is_nan(expected))
      return 1'b1;
    return got === expected;
  endfunction

  function automatic logic [31:0] apply(input int op, input logic [31:0] a,
                                        input logic [31:0] b);
    case (op)
      0: return fp_add(a, b);
      1: return fp_sub(a, b);
      2: return fp_mul(a, b);
      3: return fp_recip(a);
      4: return fp_sqrt(a);
      default: return fp_scale(a, b[7:0]);
    endcase
  endfunction

  // OPERATIONS
  task automatic check_ops();
    int op;
    logic [31:0] a;
    logic [31:0] b;
    logic [31:0] expected;
    logic [31:0] got;

    if ($fscanf(ops_file, "%h", expected_count) != 1 || expected_count <= 0) begin
      $display("MODEL FAIL cannot read %s", ops_path);
      errors++;
      return;
    end

    while ($fscanf(ops_file, "%h %h %h %h", op, a, b, expected) == 4) begin
      got = apply(op, a, b);
      op_checked[op]++;
      if (!same(got, expected)) begin
        op_errors[op]++;
        if (op_errors[op] <= 10)
          $display("mismatch %s(%h, %h): model %h, host %h", op_names[op], a, b, got, expected);
      end
    end

    for (int i = 0; i < 6; i++) begin
      $display("%-6s %0d vectors, %0d mismatches", op_names[i], op_checked[i], op_errors[i]);
      checked += op_checked[i];
      errors += op_errors[i];
    end
    if (checked != expected_count) begin
      $display("MODEL FAIL read %0d of %0d vectors", checked, expected_count);
      errors++;
    end
  endtask

  // NODES
  task automatic check_nodes();
    int count;
    int leaf;
    logic [7:0] level;
    logic [31:0] root_size;
    logic [31:0] inv_theta;
    logic [31:0] gx;
    logic [31:0] gy;
    logic [31:0] gz;
    child_t [7:0] children;
    logic [9:0][31:0] values;
    logic [31:0] radius;
    node_result_t result;
    int node_count;
    int nodes_checked;
    int node_errors;
    int fields;

    nodes_checked = 0;
    node_errors = 0;
    if ($fscanf(nodes_file, "%h", node_count) != 1 || node_count <= 0) begin
      $display("MODEL FAIL cannot read %s", nodes_path);
      errors++;
      return;
    end

    for (int n = 0; n < node_count; n++) begin
      fields = $fscanf(nodes_file, "%h %h %h %h %h %h %h %h", count, leaf, level, root_size,
                       inv_theta, gx, gy, gz);
      for (int c = 0; c < 8; c++)
        fields += $fscanf(nodes_file, "%h %h %h %h %h %h %h %h %h %h", children[c].mass,
                          children[c].x, children[c].y, children[c].z, children[c].q[0],
                          children[c].q[1], children[c].q[2], children[c].q[3],
                          children[c].q[4], children[c].q[5]);
      for (int k = 0; k < 10; k++)
        fields += $fscanf(nodes_file, "%h", values[k]);
      fields += $fscanf(nodes_file, "%h", radius);
      if (fields != 8 + 80 + 11)
        break;

      result = node_compute(children, count, leaf[0], gx, gy, gz, level, root_size, inv_theta);
      nodes_checked++;
      for (int w = 0; w < 5; w++)
        if (!same(result.words[w][31:0], values[2*w]) ||
            !same(result.words[w][63:32], values[2*w+1])) begin
          node_errors++;
          if (node_errors <= 10)
            $display("mismatch node %0d word %0d: model %h, host %h", n, w, result.words[w],
                     {values[2*w+1], values[2*w]});
        end
      if (!same(result.radius, radius)) begin
        node_errors++;
        if (node_errors <= 10)
          $display("mismatch node %0d radius: model %h, host %h", n, result.radius, radius);
      end
    end

    $display("nodes  %0d checked, %0d mismatches", nodes_checked, node_errors);
    errors += node_errors;
    if (nodes_checked != node_count) begin
      $display("MODEL FAIL read %0d of %0d nodes", nodes_checked, node_count);
      errors++;
    end
  endtask

  initial begin
    checked = 0;
    errors = 0;
    for (int i = 0; i < 6; i++) begin
      op_checked[i] = 0;
      op_errors[i] = 0;
    end

    if (!$value$plusargs("ops=%s", ops_path) || !$value$plusargs("nodes=%s", nodes_path)) begin
      $display("MODEL FAIL give +ops=FILE and +nodes=FILE");
      $fatal(1);
    end
    ops_file = $fopen(ops_path, "r");
    nodes_file = $fopen(nodes_path, "r");
    if (ops_file == 0 || nodes_file == 0) begin
      $display("MODEL FAIL cannot open the vector files");
      $fatal(1);
    end

    check_ops();
    check_nodes();

    if (errors != 0) begin
      $display("MODEL FAIL %0d mismatches", errors);
      $fatal(1);
    end
    $display("MODEL PASS");
    $finish;
  end

endmodule
